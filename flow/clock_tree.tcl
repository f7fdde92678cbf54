set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_constraints
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
# The skew bound keeps the builder from spending skew on data paths, which the 0.6 ns
# window over every flop and SRAM clock pin cannot afford.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew

# A clock of few registers can be left without a tree, which sign-off rejects. Every clock
# port must drive a buffer of the tree, never its sinks directly.
foreach port {clk cfg_clk} {
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
    }
    if {$sinks} {
        puts "CLOCK $port drives $sinks sinks without a tree, buffering it"
        insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${port}_root -net_name ${port}_tree
    }
}
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS
# The builder hangs the SRAM clock pins on short branches, so they come about 0.2 ns ahead of
# the flops. Each one gets clock buffers in front of it until it reaches the flops' median
# latency, because an early SRAM clock would use up the skew window.
estimate_parasitics -placement
balance_macro_clocks clk

# PORT BUDGETS AGAINST THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CONSTANT NETS
split_constant_trees
global_connect
detailed_placement

# TIMING REPAIR
# Every port that switches gets a buffer of its own, the outputs that come straight from
# flops included.
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_macro_hold -placement

global_connect
check_placement -verbose
check_supply_pins

# REPORTS
check_constraints $reports/08_constraints.txt
report_design_area > $reports/08_area.txt
report_clock_skew > $reports/08_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/08_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/08_hold.txt
report_corner_slacks $reports/08_slack.txt

save_stage
