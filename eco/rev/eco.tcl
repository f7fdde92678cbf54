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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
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
    touch $best
    return $best
}

# FREE SITES
# New cells take the place of fill cells, so that no cell of release 2.0 moves. A run is a
# stretch of abutting fill cells in one row, and runs are kept by row. The part of a run that
# a new cell leaves free is filled again.
set fill_masters [lmap name $fill_cells { $db findMaster $name }]
set site_width [[lindex $fill_masters end] getWidth]
set fill_count 0
set added_cells {}
set removed_fill {}

set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set runs [dict create]
dict for {y cells} $rows {
    set list {}
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 inst
        if {[llength $run] && $x0 == [lindex $run 1]} {
            lset run 1 $x1
            lset run 2 [concat [lindex $run 2] [list $inst]]
        } else {
            if {[llength $run]} { lappend list $run }
            set run [list $x0 $x1 [list $inst] [$inst getOrient]]
        }
    }
    lappend list $run
    dict set runs $y $list
}
set row_ys [lsort -integer [dict keys $runs]]
set row_height [[lindex $fill_masters 0] getHeight]

proc refill {x0 x1 y orient} {
    set made {}
    while {$x0 < $x1} {
        foreach master $::fill_masters {
            if {$x0 + [$master getWidth] <= $x1} break
        }
        set inst [odb::dbInst_create $::block $master eco_rev_fill_[incr ::fill_count]]
        $inst setOrient $orient
        $inst setLocation $x0 $y
        $inst setPlacementStatus PLACED
        lappend made $inst
        set x0 [expr {$x0 + [$master getWidth]}]
    }
    return $made
}

# The cell goes to the free place nearest the point. Rows are searched outward from the
# point's row until a row lies farther away than the best place found.
proc place_cell {inst point} {
    set width [[$inst getMaster] getWidth]
    lassign $point px py
    set best_gap -1
    set order [lsort -integer -index 0 [lmap y $::row_ys { list [expr {abs($y + $::row_height / 2 - $py)}] $y }]]
    foreach pair $order {
        lassign $pair dy y
        if {$best_gap >= 0 && $dy >= $best_gap} break
        set index 0
        foreach run [dict get $::runs $y] {
            lassign $run x0 x1
            if {$x1 - $x0 >= $width} {
                set x [expr {max($x0, min($x1 - $width, $px - $width / 2))}]
                set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
                set gap [expr {abs($x + $width / 2 - $px) + $dy}]
                if {$best_gap < 0 || $gap < $best_gap} {
                    set best_gap $gap
                    set best [list $y $index $x]
                }
            }
            incr index
        }
    }
    if {$best_gap < 0} { error "no free run for [$inst getName]" }
    lassign $best y index x
    set list [dict get $::runs $y]
    lassign [lindex $list $index] x0 x1 cells orient
    set left $x
    set right [expr {$x + $width}]
    set left_cells {}
    set right_cells {}
    foreach cell $cells {
        set a [lindex [$cell getLocation] 0]
        set b [expr {$a + [[$cell getMaster] getWidth]}]
        if {$b <= $x} {
            lappend left_cells $cell
        } elseif {$a >= $x + $width} {
            lappend right_cells $cell
        } else {
            set left [expr {min($left, $a)}]
            set right [expr {max($right, $b)}]
            lappend ::removed_fill [$cell getName]
            odb::dbInst_destroy $cell
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend left_cells {*}[refill $left $x $y $orient]
    lappend right_cells {*}[refill [expr {$x + $width}] $right $y $orient]
    set parts {}
    if {$x > $x0} { lappend parts [list $x0 $x $left_cells $orient] }
    if {$x1 > $x + $width} { lappend parts [list [expr {$x + $width}] $x1 $right_cells $orient] }
    dict set ::runs $y [lreplace $list $index $index {*}$parts]
    lappend ::added_cells [$inst getName]
}

# $pins: pin and net pairs
proc add_cell {master name pins point} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} { error "cannot create $name" }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    place_cell $inst $point
    return $inst
}

global_route -start_incremental

# REVISION REGISTER
# Each bit of REVISION has its own pair of tie cells beside the read-data register. The bit's
# net is on one of them and the other's output stays open, so a later release changes the bit
# by metal and vias alone. The read adds the eight bits to the read-data register's input at
# address 0x14 when the access is valid.
set revision 0x21
set read_flops [lmap bit {0 1 2 3 4 5 6 7} { find_inst "u_regs.rdata_q\[$bit\]\$_DFFE_PP_" }]
set here [middle [lmap flop $read_flops { centre $flop }]]

set address {}
foreach bit {0 1 2 3 4 5} {
    dict set address $bit [register_net "u_bridge.acc_addr_q\[$bit\]\$_DFFE_PP_" $here]
}
set valid [register_net {u_bridge.acc_valid_q$_DFF_PP0_} $here]
set low [add_cell sg13g2_nor4_1 eco_rev_decode_low [list A [dict get $address 5] B [dict get $address 3] \
    C [dict get $address 1] D [dict get $address 0] Y [new_net eco_rev_select_low]] $here]
set select [add_cell sg13g2_and4_1 eco_rev_decode [list A [dict get $address 4] B [dict get $address 2] \
    C $valid D [[output_of $low] getNet] X [new_net eco_rev_select]] $here]
set select [[output_of $select] getNet]

set revision_cells {}
foreach flop $read_flops bit {0 1 2 3 4 5 6 7} {
    set point [centre $flop]
    set high [add_cell sg13g2_tiehi "u_regs.u_revision.g_bit\[$bit\].u_high" {} $point]
    set low [add_cell sg13g2_tielo "u_regs.u_revision.g_bit\[$bit\].u_low" {} $point]
    set value [expr {($revision >> $bit) & 1}]
    set source [expr {$value ? $high : $low}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set bit_net [new_net "u_regs.revision\[$bit\]"]
    [$source findITerm $pin] connect $bit_net
    set input [$flop findITerm D]
    set old [$input getNet]
    touch $old
    $input disconnect
    set term [add_cell sg13g2_a21o_1 "eco_rev_read_$bit" [list A1 $select A2 $bit_net B1 $old \
        X [new_net "eco_rev_rdata_d_$bit"]] $point]
    $input connect [[output_of $term] getNet]
    lappend revision_cells $high $low $term
    puts "REVISION bit $bit = $value on [$source getName]"
}

# SPARE CELLS
# Clusters stand on a staggered grid: rows spare_pitch apart, points 2 * spare_pitch apart
# along a row, every other row shifted by spare_pitch. Every point then lies within
# spare_pitch (Manhattan) of the nearest other cell, with 20 um left for the spread of a
# cluster and for points moved off the macros. A point gets a cluster only if a standard cell
# lies within spare_pitch of it, and a point on a macro or its halo moves to the nearest free
# site.
set spare_pitch [expr {round(130.0 * [$block getDbUnitsPerMicron])}]
set spare_offset_x [expr {round(130.0 * [$block getDbUnitsPerMicron])}]
set spare_offset_y [expr {round(65.0 * [$block getDbUnitsPerMicron])}]
set spare_mix {
    sdfrbp sg13g2_sdfrbp_1 1
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    buf4 sg13g2_buf_4 1
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    nand3 sg13g2_nand3_1 1
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    inv sg13g2_inv_1 2
}

# Ties of a cluster, each within the fanout limit: the flop's reset inactive, its clock, scan
# enable and inputs low; NAND inputs high and every other input low.
set spare_ties {
    hi_0 {sdfrbp RESET_B nand2 {A B} nand3 {A B C}}
    lo_0 {nor2 {A B} inv A xor2 {A B}}
    lo_1 {a21oi {A1 A2 B1} o21ai {A1 A2 B1} buf4 A}
    lo_2 {mux2 {A0 A1 S} sdfrbp {D SCD SCE CLK}}
}

set core [$block getCoreArea]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set logic_points {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {$master ni $fill_cells && ![string match eco_rev_* [$inst getName]]} {
        lappend logic_points [centre $inst]
    }
}

proc on_macro {point} {
    lassign $point x y
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc serves_cells {point} {
    foreach cell $::logic_points {
        if {[distance $cell $point] <= $::spare_pitch} { return 1 }
    }
    return 0
}

set grid_points {}
set row 0
for {set y [expr {[$core yMin] + $spare_offset_y}]} {$y < [$core yMax] + $spare_pitch} {incr y $spare_pitch} {
    set start [expr {[$core xMin] + $spare_offset_x + ($row % 2) * $spare_pitch - 2 * $spare_pitch}]
    for {set x $start} {$x < [$core xMax] + 2 * $spare_pitch} {incr x [expr {2 * $spare_pitch}]} {
        set point [list $x $y]
        if {[serves_cells $point]} { lappend grid_points $point }
    }
    incr row
}

# A point outside the core or on a macro moves to the nearest fill cell.
proc free_point {point} {
    if {![on_macro $point] && [lindex $point 0] > [$::core xMin] && [lindex $point 0] < [$::core xMax] \
        && [lindex $point 1] > [$::core yMin] && [lindex $point 1] < [$::core yMax]} { return $point }
    set best {}
    dict for {y list} $::runs {
        foreach run $list {
            lassign $run x0 x1
            set spot [list [expr {max($x0, min($x1, [lindex $point 0]))}] [expr {$y + $::row_height / 2}]]
            if {[on_macro $spot]} continue
            set gap [distance $spot $point]
            if {![llength $best] || $gap < $best_gap} {
                set best $spot
                set best_gap $gap
            }
        }
    }
    return $best
}

set cluster 0
set spare_cells {}
set report [open $reports/spare_clusters.txt w]
foreach point $grid_points {
    set name [format spare_%02d $cluster]
    set point [free_point $point]
    set nets {}
    foreach {tie pins} $spare_ties {
        set kind [expr {[string match hi_* $tie] ? "tiehi" : "tielo"}]
        set index [lindex [split $tie _] 1]
        set net [new_net ${name}_${tie}]
        set cell [add_cell sg13g2_$kind ${name}_${kind}_$index [list [expr {$kind eq "tiehi" ? "L_HI" : "L_LO"}] $net] $point]
        lappend spare_cells $cell
        foreach {spare inputs} $pins {
            foreach input $inputs { dict lappend nets $spare $input $net }
        }
    }
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set cell [add_cell $master ${name}_${kind}_$index [dict get $nets $kind] $point]
            $cell setDoNotTouch 1
            lappend spare_cells $cell
        }
    }
    puts $report "$name [microns $point]"
    incr cluster
}
close $report
foreach cell $spare_cells {
    $cell setDoNotTouch 1
}
puts "SPARE $cluster clusters, [llength $spare_cells] cells with their ties"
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
global_connect
check_antennas -report_file $reports/eco_antennas.txt
check_supply_pins

# LISTS FOR THE FROZEN CHECK
set list [open $reports/eco_cells.txt w]
puts $list "added [join $added_cells { }]"
puts $list "fill_removed [join $removed_fill { }]"
puts $list "fill_added $fill_count"
puts $list "nets [join [lmap net $changed_nets { $net getName }] { }]"
close $list

save_stage

# ROUTED TIMING
# The ECO repairs nothing unless the routed timing asks for it, so it stops here when either
# corner fails, with the paths in the reports.
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_corner_slacks $reports/eco_slack.txt
report_checks -path_delay max -through [get_nets -quiet {eco_rev_*}] -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.txt
report_checks -path_delay min -through [get_nets -quiet {eco_rev_*}] -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.txt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "ECO routed slack: setup [format %.3f $setup], hold [format %.3f $hold]"
if {$setup < 0 || $hold < 0} {
    error "the routed ECO fails timing (setup [format %.3f $setup], hold [format %.3f $hold]): see $reports/eco_setup.txt"
}
