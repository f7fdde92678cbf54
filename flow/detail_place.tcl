source [file join [file dirname [info script]] setup.tcl]
read_constraints
set reports $::env(FLOW_REPORTS)

# REPAIR
# scan_en is free in the layout constraints, so it gets its buffer tree here.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
detailed_placement

# SETUP REPAIR
# Only where the settings ask for it. It runs on legal rows, so that its buffers are placed
# beside their nets and are not pushed far away by the legalizer.
if {[info exists place_setup_margin]} {
    repair_timing -setup -setup_margin $place_setup_margin
    global_connect
    detailed_placement
}
check_placement -verbose
check_macro_placement
check_supply_pins

# REPORTS
check_constraints $reports/07_constraints.txt
report_design_area > $reports/07_area.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/07_setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/07_hold.txt
report_worst_slack -max > $reports/07_slack.txt
report_tns >> $reports/07_slack.txt
report_worst_slack -min >> $reports/07_slack.txt

# NETLISTS
write_verilog [file rootname $::env(FLOW_OUT)].v
save_stage

