set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so the global router keeps more of the lower
# layers in hand than of the upper ones.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layers share} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $reports/09_congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks $reports/09_slack_before.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/09_congestion_repair.rpt
estimate_parasitics -global_routing
repair_macro_hold -global_routing

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
report_design_area > $reports/09_area.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/09_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/09_hold.txt
report_corner_slacks $reports/09_slack.txt

save_stage
