source [file join [file dirname [info script]] .. flow grade_160.tcl]

# SPARE CELLS
# The mix, grid and ties of release 2.1, placed with the design instead of into fill.
set spare_pitch_um 130.0
set spare_offset_um {130.0 65.0}
