set timing_corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]

# NAMES AND NETS
# Bus bits of escaped names carry escaped brackets in the database.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driving cell"
}

proc load_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {point} {
    lmap value $point { format %.1f [to_microns $value] }
}

proc middle {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set changed_nets {}
proc touch {net} {
    if {$net ni $::changed_nets} { lappend ::changed_nets $net }
}

proc new_net {name} {
    if {[$::block findNet [db_name $name]] ne "NULL"} { error "net $name exists already" }
    set net [odb::dbNet_create $::block [db_name $name]]
    touch $net
    return $net
}

# A register output and every copy of it behind buffers and inverter pairs, in one polarity.
# The copy nearest to the point with room for one more load is taken, so that fanout stays
# within the library's limit of eight.
set max_fanout 8

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

proc copies {net inverted} {
    set found [expr {$inverted ? {} : [list $net]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            lappend found {*}[copies [[output_of [$iterm getInst]] getNet] $inverted]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            lappend found {*}[copies [[output_of [$iterm getInst]] getNet] [expr {!$inverted}]]
        }
    }
    return $found
}

proc register_net {flop point} {
    set best NULL
    foreach net [copies [[[find_inst $flop] findITerm Q] getNet] 0] {
        if {[load_count $net] >= $::max_fanout} continue
        set gap [distance [centre [[driver_of $net] getInst]] $point]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq "NULL"} { error "no copy of $flop has room for a load" }
    return $best
}

# SPARES
# A spare is unused while every input is on a tie net and its output is open. The nearest
# unused spare of a kind to a point is taken, and each pin that it joins moves from its tie
# to the signal net.
proc is_tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    set master [[[driver_of $net] getInst] getMaster]
    expr {[$master getName] in {sg13g2_tiehi sg13g2_tielo}}
}

proc is_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} { return 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

proc take_spare {kind point} {
    set best NULL
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
        if {[$inst getName] in $::used_spares || ![is_unused $inst]} continue
        set gap [distance [centre $inst] $point]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq "NULL"} { error "no unused spare of kind $kind" }
    lappend ::used_spares [$best getName]
    puts "SPARE [$best getName] at [microns [centre $best]] um, [format %.1f [to_microns $best_gap]] um from the pins it joins"
    return $best
}

set used_spares {}
set used_lines {}
proc wire_spare {inst pins} {
    $inst setDoNotTouch 0
    set line [$inst getName]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            touch $old
            $iterm disconnect
        }
        $iterm connect $net
        touch $net
        append line " $pin=[$net getName]"
    }
    $inst setDoNotTouch 1
    lappend ::used_lines $line
}

# LAYERS OF THE CHANGE
# The changed nets get their global routes on Metal2 to Metal4, to keep them off TopVia1 and
# TopMetal1, which carry the supply grid. The detailed router keeps the design's top layer,
# because a lower one would route anew every net that has wire above it. It does not keep to
# the guides' layers, so the frozen check of sign-off holds the top layers.
set eco_top_layer Metal4
set_routing_layers -signal $min_routing_layer-$eco_top_layer
global_route -start_incremental

# READ DATA BIT 9
# The flop's data input is sampled in every cycle, so the mode enters through a multiplexer
# that a valid STATUS access selects. In that cycle the old input carries bit 9 of STATUS,
# which is 0, and in every other cycle the old input is kept.
set read_flop [find_inst {u_regs.rdata_q[9]$_DFFE_PP_}]
set read_input [$read_flop findITerm D]
set read_old [$read_input getNet]
set point [middle [list [centre [[driver_of $read_old] getInst]] [centre $read_flop]]]
set mux [take_spare mux2 $point]

# Address 0x11 with the access valid: valid, bit 4 and bit 0 high, bits 5, 3, 2 and 1 low
set flops {valid u_bridge.acc_valid_q$_DFF_PP0_}
foreach bit {0 1 2 3 4 5} {
    lappend flops $bit "u_bridge.acc_addr_q\[$bit\]\$_DFFE_PP_"
}
proc flop_point {names} {
    middle [lmap name $names { centre [find_inst [dict get $::flops $name]] }]
}

set high [take_spare nand3 [flop_point {valid 4 0}]]
set zero_53 [take_spare nor2 [flop_point {5 3}]]
set zero_21 [take_spare nor2 [flop_point {2 1}]]
set zero [take_spare nand2 [middle [list [centre $zero_53] [centre $zero_21]]]]
set select [take_spare nor2 [middle [list [centre $high] [centre $zero] [centre $mux]]]]

proc spare_input {spare name} {
    register_net [dict get $::flops $name] [centre $spare]
}
wire_spare $high [list A [spare_input $high valid] B [spare_input $high 4] C [spare_input $high 0] \
    Y [new_net eco_adapt_select_high_n]]
wire_spare $zero_53 [list A [spare_input $zero_53 5] B [spare_input $zero_53 3] Y [new_net eco_adapt_zero_53]]
wire_spare $zero_21 [list A [spare_input $zero_21 2] B [spare_input $zero_21 1] Y [new_net eco_adapt_zero_21]]
wire_spare $zero [list A [find_net eco_adapt_zero_53] B [find_net eco_adapt_zero_21] Y [new_net eco_adapt_zero_n]]
wire_spare $select [list A [find_net eco_adapt_select_high_n] B [find_net eco_adapt_zero_n] Y [new_net eco_adapt_select]]

# MODE BRANCH
# The comparison of the count with CMA_LEN also sets the filter's mode at each slot start.
# It is found from the filter's mode register, whose input multiplexer takes it while the
# sequencer pops a symbol pair. The branch is taken behind a buffer of the cluster nearest
# to the comparison's driver, so that the long run to the read-data register loads the
# buffer and not the mode path.
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "[$inst getName] has no input"
}

proc find_comparison {} {
    set mode_flop [find_inst {u_fir.mode_q$_DFFE_PP_}]
    set net [[$mode_flop findITerm D] getNet]
    set inverted 0
    while {1} {
        set cell [[driver_of $net] getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} break
        if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
        set net [[input_of $cell] getNet]
    }
    if {![regexp {^sg13g2_a22oi_} $master] || !$inverted} {
        error "the mode register's input is not a multiplexer of the form a22oi and inverter ($master)"
    }
    set selects [copies [find_net u_seq.pop_two] 0]
    foreach pair {{A1 A2} {A2 A1} {B1 B2} {B2 B1}} {
        lassign [lmap pin $pair { [$cell findITerm $pin] getNet }] candidate other
        if {$other in $selects} { return $candidate }
    }
    error "no term of [$cell getName] is selected by u_seq.pop_two"
}
set comparison [find_comparison]
set comparison_driver [[driver_of $comparison] getInst]
puts "COMPARISON [$comparison getName] from [$comparison_driver getName] ([[$comparison_driver getMaster] getName]) at [microns [centre $comparison_driver]] um, [load_count $comparison] load"
set branch [take_spare buf4 [centre $comparison_driver]]
wire_spare $branch [list A $comparison X [new_net eco_adapt_dd]]

touch $read_old
$read_input disconnect
wire_spare $mux [list A0 $read_old A1 [find_net eco_adapt_dd] S [find_net eco_adapt_select] X [new_net eco_adapt_rdata_d_9]]
$read_input connect [find_net eco_adapt_rdata_d_9]

# REVISION 0x22
# Bits 0 and 1 move to the other cell of their tie pairs.
set revision 0x22
foreach bit {0 1} {
    set value [expr {($revision >> $bit) & 1}]
    set net [find_net "u_regs.revision\[$bit\]"]
    set from [find_inst "u_regs.u_revision.g_bit\[$bit\].u_[expr {$value ? "low" : "high"}]"]
    set to [find_inst "u_regs.u_revision.g_bit\[$bit\].u_[expr {$value ? "high" : "low"}]"]
    set from_pin [$from findITerm [expr {$value ? "L_LO" : "L_HI"}]]
    set to_pin [$to findITerm [expr {$value ? "L_HI" : "L_LO"}]]
    if {[$from_pin getNet] ne $net || [$to_pin getNet] ne "NULL"} {
        error "REVISION bit $bit is not on [$from getName] with [$to getName] open"
    }
    $from_pin disconnect
    $to_pin connect $net
    touch $net
    puts "REVISION bit $bit = $value on [$to getName]"
}

# LISTS
set list [open $reports/spares_used.txt w]
puts $list [join $used_lines "\n"]
close $list
set list [open $reports/eco_nets.txt w]
puts $list [join [lmap net $changed_nets { $net getName }] "\n"]
close $list
puts "ECO spares used: [llength $used_spares], nets changed: [llength $changed_nets]"

global_connect
check_placement -verbose

# ROUTING
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
global_connect
check_antennas -report_file $reports/eco_antennas.txt
check_supply_pins

save_stage

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_corner_slacks $reports/eco_slack.txt
report_checks -path_delay max -through [get_nets -quiet {eco_adapt_*}] -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.txt
report_checks -path_delay max -through [get_nets eco_adapt_dd] -format full_clock_expanded > $reports/eco_mode_read_setup.txt
report_checks -path_delay max -through [get_nets eco_adapt_select] -format full_clock_expanded > $reports/eco_select_setup.txt
report_checks -path_delay min -through [get_nets -quiet {eco_adapt_*}] -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.txt
report_checks -path_delay max -to [get_pins {u_fir.mode_q$_DFFE_PP_/D}] -format full_clock_expanded > $reports/eco_mode_setup.txt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "ECO routed slack: setup [format %.3f $setup], hold [format %.3f $hold]"
if {$setup < 0 || $hold < 0} {
    error "the routed ECO fails timing (setup [format %.3f $setup], hold [format %.3f $hold]): see $reports/eco_setup.txt"
}
