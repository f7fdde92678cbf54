set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/10_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
replace_decaps
global_connect
check_antennas -report_file $reports/10_antennas.txt
check_supply_pins
save_stage

# REPORTS
# Extraction follows the save, because it drops the router's patches.
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_design_area > $reports/10_area.txt
report_corner_slacks $reports/10_slack.txt
