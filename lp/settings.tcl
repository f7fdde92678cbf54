source [file join [file dirname [info script]] .. flow grade_160.tcl]

# SPARE CELLS
# The mix, grid and ties of release 2.1, placed with the design instead of into fill.
set spare_pitch_um 130.0
set spare_offset_um {130.0 65.0}

# CLOCK TREE
# Every branch of the tree is brought to the latest branch median by delay buffers in front
# of its tap buffer or gate, and those run on every edge. They drive one buffer input each, so
# the kit's buf_2 serves in place of the grade's buf_4 at about half its power.
set tap_delay_buffer sg13g2_buf_2

# POWER RECOVERY AT THE SIGN-OFF'S RC CORNERS
# The last stage sizes cells down on every path with slack beyond 0.1 ns at the scaled slow
# corner, which keeps half of the grade's margin above the stage's own 0.05 ns.
set max_rc_recover_power 100
set max_rc_recover_margin 0.1
