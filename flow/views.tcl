source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set views $::env(VIEW_DIR)
set corner $timing_corners

# Each session loads one corner, because with several loaded the fast model takes the slow
# clock-to-output delays. The constraints are a copy without driving cells, which would
# otherwise be counted into every arc of the model.
if {[llength $corner] != 1} { error "views are written one corner a session, not $corner" }

# CONSTRAINTS
if {$::env(VIEW_KIND) eq "sdc"} {
    write_sdc $views/$::env(VIEW_NAME).sdc
} else {
    # PARASITICS AND TIMING MODEL
    # The kit's rules hold one extraction model, so both corners take the nominal wires.
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $views/$::env(VIEW_NAME)_$corner.spef
    read_spef $views/$::env(VIEW_NAME)_$corner.spef
    write_timing_model -library_name $::env(VIEW_NAME)_$corner -cell_name $::env(VIEW_NAME) $views/$::env(VIEW_NAME)_$corner.lib

    # ABSTRACT
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/$::env(VIEW_NAME).lef
    }
}
