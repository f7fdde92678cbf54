source [file join [file dirname [info script]] setup.tcl]
read_constraints
set reports $::env(FLOW_REPORTS)
set mode [file rootname [file tail $::env(FLOW_SDC)]]

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} > $reports/${mode}_setup.txt
report_checks -path_delay max -group_path_count 40 -format end > $reports/${mode}_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/${mode}_hold_ends.txt
report_worst_slack -max > $reports/${mode}_slack.txt
report_tns -max >> $reports/${mode}_slack.txt
report_worst_slack -min >> $reports/${mode}_slack.txt
report_tns -min >> $reports/${mode}_slack.txt
