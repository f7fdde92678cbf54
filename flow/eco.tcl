set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# EXTRACTED TIMING
set rules $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_corner_slacks $reports/11_slack_before.txt

# REPAIR ON THE ROUTED DATABASE
# The router's own routed repair is held with the tool command lines.
set eco_rules $rules
source $::env(FLOW_ROUTED_REPAIR)
replace_decaps
global_connect
extract_parasitics -for_timing -ext_model_file $rules
repair_macro_hold_routed $rules

check_placement -verbose
check_supply_pins
check_antennas -report_file $reports/11_antennas.txt

save_stage

# REPORTS
# Extraction follows the save, because it drops the router's patches.
extract_parasitics -for_timing -ext_model_file $rules
report_design_area > $reports/11_area.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/11_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/11_hold.txt
report_corner_slacks $reports/11_slack.txt
