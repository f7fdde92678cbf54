source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FINAL VIEWS
# The database and the DEF are written before any extraction. The netlist leaves out the
# fill cells, which have no logic.
save_stage
write_verilog -remove_cells $fill_cells [file rootname $::env(FLOW_OUT)].v
