source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set views $::env(VIEW_DIR)
set corner $timing_corners

# Each session loads one corner, because with several loaded the fast model takes the slow
# clock-to-output delays. The constraints of a model are a copy without driving cells, which
# would otherwise be counted into every arc.
if {[llength $corner] != 1} { error "views are written one corner a session, not $corner" }

switch $::env(VIEW_KIND) {
    sdc {
        write_sdc $views/$::env(VIEW_NAME).sdc
    }
    timing {
        # TIMING MODEL
        # The parasitics are the sign-off's extraction of this corner.
        read_spef $::env(VIEW_SPEF)
        write_timing_model -library_name $::env(VIEW_NAME)_$corner -cell_name $::env(FLOW_TOP) $views/$::env(VIEW_NAME)_$corner.lib
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $views/$::env(VIEW_NAME).lef
        write_verilog -remove_cells $fill_cells -include_pwr_gnd $views/$::env(VIEW_NAME)_pg.v
    }
    default {
        error "unknown view kind $::env(VIEW_KIND)"
    }
}
