set timing_corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CANDIDATES)

# NAMES AND NETS
# Bus bits of escaped names carry escaped brackets in the database.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} { set net [$::block findNet $name] }
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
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
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A net that carries the signal in the wanted polarity, with room for one more load, nearest
# to the point. Fanout is held to the library's limit of eight.
set max_fanout 8
set changed_nets {}

proc signal_net {signal polarity point} {
    set best NULL
    foreach name [dict get $::eco_candidates $signal $polarity] {
        set net [find_net $name]
        set driver [driver_of $net]
        if {$driver eq "NULL" || [load_count $net] >= $::max_fanout} continue
        set gap [distance [centre [$driver getInst]] $point]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq "NULL"} { error "no net of $signal ($polarity) has room for a load" }
    return $best
}

proc signal_point {signal} {
    set net [find_net [lindex [dict get $::eco_candidates $signal true] 0]]
    centre [[driver_of $net] getInst]
}

# FREE SITES
# New cells take the place of fill cells, so that no other cell moves. A run is a row of
# abutting fill cells. The part of a run that a new cell leaves free is filled again.
set fill_masters [lmap name $fill_cells { $db findMaster $name }]
set site_width [[lindex $fill_masters end] getWidth]

proc fill_runs {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::fill_cells} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
    set runs {}
    dict for {y cells} $rows {
        set run {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 inst
            if {[llength $run] && $x0 == [lindex $run 1]} {
                lset run 1 $x1
                lset run 3 [concat [lindex $run 3] [list $inst]]
            } else {
                if {[llength $run]} { lappend runs $run }
                set run [list $x0 $x1 $y [list $inst] [$inst getOrient]]
            }
        }
        if {[llength $run]} { lappend runs $run }
    }
    return $runs
}

set runs [fill_runs]
set removed_fill {}
set added_cells {}
set fill_count 0

proc refill {x0 x1 y orient} {
    while {$x0 < $x1} {
        foreach master $::fill_masters {
            if {$x0 + [$master getWidth] <= $x1} break
        }
        set inst [odb::dbInst_create $::block $master eco_sat_fill_[incr ::fill_count]]
        $inst setOrient $orient
        $inst setLocation $x0 $y
        $inst setPlacementStatus PLACED
        set x0 [expr {$x0 + [$master getWidth]}]
    }
}

# The cell goes at the place of the nearest run that holds it. Only the fill cells under it
# are removed, and the gaps that they leave beside it are filled again.
proc place_cell {inst point} {
    set width [[$inst getMaster] getWidth]
    set best -1
    set index 0
    foreach run $::runs {
        lassign $run x0 x1 y
        if {$x1 - $x0 >= $width} {
            set x [expr {max($x0, min($x1 - $width, [lindex $point 0] - $width / 2))}]
            set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
            set gap [distance [list [expr {$x + $width / 2}] $y] $point]
            if {$best < 0 || $gap < $best_gap} {
                set best $index
                set best_gap $gap
                set best_x $x
            }
        }
        incr index
    }
    if {$best < 0} { error "no free run for [$inst getName]" }
    lassign [lindex $::runs $best] x0 x1 y cells orient
    set left $best_x
    set right [expr {$best_x + $width}]
    foreach cell $cells {
        lassign [$cell getLocation] a
        set b [expr {$a + [[$cell getMaster] getWidth]}]
        if {$b <= $best_x || $a >= $best_x + $width} continue
        set left [expr {min($left, $a)}]
        set right [expr {max($right, $b)}]
        lappend ::removed_fill [$cell getName]
        odb::dbInst_destroy $cell
    }
    $inst setOrient $orient
    $inst setLocation $best_x $y
    $inst setPlacementStatus PLACED
    refill $left $best_x $y $orient
    refill [expr {$best_x + $width}] $right $y $orient
    set ::runs [fill_runs]
}

# NEW CELLS
proc new_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net ne "NULL"} { error "net $name exists already" }
    set net [odb::dbNet_create $::block [db_name $name]]
    lappend ::changed_nets $net
    return $net
}

set gate_count 0

# $pins: pin and net pairs, the output last; returns the output net.
proc add_gate {master pins point {name ""}} {
    if {$name eq ""} { set name eco_sat_[incr ::gate_count] }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} { error "cannot create $name" }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        if {$net ni $::changed_nets} { lappend ::changed_nets $net }
    }
    place_cell $inst $point
    lappend ::added_cells [$inst getName]
    return $inst
}

proc output_net {inst} { [driver_of_inst $inst] getNet }
proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

# CLOCK, RESET AND SCAN NETS
# A new flop joins a leaf of the clock tree that reaches clk without a clock gate and clocks
# only flops, so that it sees the insertion delay of the flops beside it. It takes the
# core reset from a flop that has it, and the scan enable from a scan flop, each the nearest
# net with room for a load.
proc leaf_root_is_clk {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    while {[set driver [driver_of $net]] ne "NULL"} {
        set master [[$driver getInst] getMaster]
        if {[string match *lgcp* [$master getName]]} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    expr {[llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "clk"}
}

proc nearest_pin_net {pattern pin point accept} {
    set best NULL
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
        if {[load_count $net] >= $::max_fanout} continue
        if {![{*}$accept $net]} continue
        set gap [distance [centre $inst] $point]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq "NULL"} { error "no $pin net with room near [microns $point]" }
    return $best
}

proc any_net {net} { return 1 }
proc core_reset {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

set core_units {u_regs.* u_lms.* u_seq.* u_fir.* u_err.* u_hist.* u_bank.*}

proc add_flop {name d point} {
    set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_sdfrbpq_1] [db_name "$name"]]
    [$inst findITerm D] connect $d
    place_cell $inst $point
    set point [centre $inst]
    set clock [nearest_pin_net * CLK $point leaf_root_is_clk]
    [$inst findITerm CLK] connect $clock
    set reset NULL
    foreach pattern $::core_units {
        set candidate [nearest_pin_net_or_null $pattern RESET_B $point core_reset]
        if {$candidate eq "NULL"} continue
        set gap [distance [centre [[driver_of $candidate] getInst]] $point]
        if {$reset eq "NULL" || $gap < $reset_gap} {
            set reset $candidate
            set reset_gap $gap
        }
    }
    if {$reset eq "NULL"} { error "no core reset net near $name" }
    [$inst findITerm RESET_B] connect $reset
    set enable [nearest_pin_net * SCE $point any_net]
    [$inst findITerm SCE] connect $enable
    foreach net [list $d $clock $reset $enable] {
        if {$net ni $::changed_nets} { lappend ::changed_nets $net }
    }
    lappend ::added_cells [$inst getName]
    puts "ECO flop $name at [microns $point], clock [$clock getName], reset [$reset getName]"
    return $inst
}

proc nearest_pin_net_or_null {pattern pin point accept} {
    if {[catch {nearest_pin_net $pattern $pin $point $accept} net]} { return NULL }
    return $net
}

# The flops go into the scan chain ahead of the nearest clk flop: the first takes that
# flop's scan input, and each feeds the next.
proc insert_in_chain {flops} {
    set point [centre [lindex $flops 0]]
    set best NULL
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni [dict values $::scan_map] || [$inst getName] in $::added_cells} continue
        if {![leaf_root_is_clk [[$inst findITerm CLK] getNet]]} continue
        set gap [distance [centre $inst] $point]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    set input [$best findITerm SCD]
    set previous [$input getNet]
    $input disconnect
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        if {$previous ni $::changed_nets} { lappend ::changed_nets $previous }
        set previous [[$flop findITerm Q] getNet]
    }
    $input connect $previous
    puts "ECO scan: [llength $flops] flops ahead of [$best getName]"
}

# PART 1: REGISTERED OVERFLOW (UPDATER)
# Each part's clamp decision is an existing net of the accumulate. The OR of the three taps
# of each part lies beside them, and the flop beside the OR.
global_route -start_incremental

set parts {}
foreach part {r i} {
    set nets {}
    set points {}
    foreach tap {0 1 2} {
        set signal clamp_${tap}_$part
        set point [signal_point $signal]
        lappend nets [signal_net $signal true $point]
        lappend points $point
    }
    set point [middle $points]
    set gate [add_gate sg13g2_or3_1 [list A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] X [new_net eco_sat_clamp_$part]] $point]
    lappend parts [output_net $gate] [centre $gate]
}
lassign $parts clamp_r point_r clamp_i point_i
set point [middle [list $point_r $point_i]]
set any [add_gate sg13g2_or2_1 [list A $clamp_r B $clamp_i X [new_net eco_sat_clamp]] $point]
set write [signal_net write true [centre $any]]
set written [add_gate sg13g2_and2_1 [list A [output_net $any] B $write X [new_net eco_sat_overflow_d]] [centre $any]]
set overflow_q [new_net u_lms.overflow]
set overflow [add_flop {u_lms.overflow$_DFF_PP0_} [output_net $written] [centre $written]]
[$overflow findITerm Q] connect $overflow_q
insert_in_chain [list $overflow]

# PART 2: STATUS REGISTER (REGISTER FILE)
# The flag and its beam sit beside the read-data register, and the read adds bits 0 and 8 to
# 13 to its data input at address 0x13 when the access is valid.
set read_flops {}
foreach bit {0 8 9 10 11 12 13} {
    lappend read_flops [find_inst "u_regs.rdata_q\[$bit\]\$_DFFE_PP_"]
}
set here [middle [lmap flop $read_flops { centre $flop }]]

set address {}
foreach bit {0 1 2 3 4 5} {
    dict set address $bit [signal_net acc_addr_$bit true $here]
}
set valid [signal_net acc_valid true $here]
set high [add_gate sg13g2_and4_1 [list A [dict get $address 4] B [dict get $address 1] C [dict get $address 0] D $valid X [new_net eco_sat_select_high]] $here]
set low [add_gate sg13g2_nor3_1 [list A [dict get $address 5] B [dict get $address 3] C [dict get $address 2] Y [new_net eco_sat_select_low]] $here]
set select [add_gate sg13g2_and2_1 [list A [output_net $high] B [output_net $low] X [new_net eco_sat_select]] $here]
set select [output_net $select]
set we [signal_net acc_we true $here]
set clear_n [output_net [add_gate sg13g2_nand2_1 [list A $select B $we Y [new_net eco_sat_clear_n]] $here]]

set flag_q [new_net u_regs.sat_flag_q]
set set_net $overflow_q
set flag_d [output_net [add_gate sg13g2_a21o_1 [list A1 $flag_q A2 $clear_n B1 $set_net X [new_net eco_sat_flag_d]] $here]]
set flag [add_flop {u_regs.sat_flag_q$_DFFE_PP0P_} $flag_d $here]
[$flag findITerm Q] connect $flag_q

# The beam loads on the first set after a clear, or on a set that meets a clear, and is held
# otherwise unless a clear alone empties it.
set keep [output_net [add_gate sg13g2_and2_1 [list A $flag_q B $clear_n X [new_net eco_sat_keep]] $here]]
set load [output_net [add_gate sg13g2_nor2b_1 [list A $keep B_N $set_net Y [new_net eco_sat_load]] $here]]
set not_new [output_net [add_gate sg13g2_nand2b_1 [list A_N $flag_q B $set_net Y [new_net eco_sat_not_new]] $here]]
set hold [output_net [add_gate sg13g2_and2_1 [list A $clear_n B $not_new X [new_net eco_sat_hold]] $here]]

set flops [list $flag]
set terms [list 0 $flag_q]
foreach bit {0 1 2 3 4 5} {
    set beam_q [new_net "u_regs.sat_beam_q\[$bit\]"]
    set source [signal_net slot_beam_$bit true $here]
    set mixed [output_net [add_gate sg13g2_a22oi_1 [list A1 $load A2 $source B1 $hold B2 $beam_q Y [new_net eco_sat_beam_n_$bit]] $here]]
    set beam_d [output_net [add_gate sg13g2_inv_1 [list A $mixed Y [new_net eco_sat_beam_d_$bit]] $here]]
    set beam [add_flop "u_regs.sat_beam_q\[$bit\]\$_DFFE_PP0P_" $beam_d $here]
    [$beam findITerm Q] connect $beam_q
    lappend flops $beam
    lappend terms [expr {$bit + 8}] $beam_q
}
insert_in_chain $flops

# READ DATA
foreach {bit term} $terms {
    set flop [find_inst "u_regs.rdata_q\[$bit\]\$_DFFE_PP_"]
    set input [$flop findITerm D]
    set old [$input getNet]
    $input disconnect
    set gate [add_gate sg13g2_a21o_1 [list A1 $select A2 $term B1 $old X [new_net eco_sat_rdata_d_$bit]] [centre $flop]]
    $input connect [output_net $gate]
}

puts "ECO cells added: [llength $added_cells], fill cells removed: [llength $removed_fill], fill cells added: $fill_count"
global_connect
check_placement -verbose

# ROUTING
# The changed nets lose their wires and are routed again, with the rest of the design kept.
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO nets to route: [llength $changed_nets]"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
replace_decaps
global_connect
check_antennas -report_file $reports/eco_antennas.txt
check_supply_pins

# SCAN CHAINS
# Each chain is traced from its scan input, through buffers and delay cells, to the port
# buffer of its scan output, and the report takes the form of the flow's.
# Repair may have put buffers, delay cells or inverter pairs on a scan path.
proc scan_path_cell {inst} { regexp {^sg13g2_(buf|dlygate|dlyb|inv)} [[$inst getMaster] getName] }
proc inverting {inst} { string match sg13g2_inv_* [[$inst getMaster] getName] }

proc next_scan_pins {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && !$inverted} {
            lappend found $inst
        } elseif {[scan_path_cell $inst] && $pin eq "A"} {
            lappend found {*}[next_scan_pins [[driver_of_inst $inst] getNet] [expr {$inverted ^ [inverting $inst]}]]
        }
    }
    return $found
}

proc reaches_port {net port {inverted 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port && !$inverted} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[scan_path_cell $inst] && [reaches_port [[driver_of_inst $inst] getNet] $port [expr {$inverted ^ [inverting $inst]}]]} { return 1 }
    }
    return 0
}

set report [open $reports/scan_chains.txt w]
dict for {clock indexes} $scan_chains {
    foreach index $indexes {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set chain {}
        while {1} {
            set next [next_scan_pins $net]
            if {[llength $next] > 1} { error "scan chain $index forks after [llength $chain] flops" }
            if {![llength $next]} break
            lappend chain [lindex $next 0]
            set net [[[lindex $next 0] findITerm Q] getNet]
        }
        if {![reaches_port $net "scan_out\[$index\]"]} {
            set loads [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] }]
            error "scan chain $index ends after [llength $chain] flops at [[lindex $chain end] getName], whose output [$net getName] goes to $loads"
        }
        puts $report "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    }
}
close $report

# LISTS FOR THE FROZEN CHECK
set list [open $reports/eco_cells.txt w]
puts $list "added [join $added_cells { }]"
puts $list "fill_removed [join $removed_fill { }]"
puts $list "fill_added $fill_count"
puts $list "nets [join [lmap net $changed_nets { $net getName }] { }]"
close $list

save_stage

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_corner_slacks $reports/eco_slack.txt
report_checks -path_delay max -through [get_nets -quiet {eco_sat_*}] -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.txt
report_checks -path_delay min -through [get_nets -quiet {eco_sat_*}] -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.txt
