source flow/setup.tcl
read_constraints
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

# Cells of a group stand side by side along the row, centred on the point. The legalizer
# takes them to the nearest free sites.
proc place_row {cells point} {
    set width 0
    foreach cell $cells { incr width [[$cell getMaster] getWidth] }
    set x [expr {[lindex $point 0] - $width / 2}]
    foreach cell $cells {
        $cell setLocation $x [lindex $point 1]
        $cell setPlacementStatus PLACED
        incr x [[$cell getMaster] getWidth]
    }
}

# REVISION TIE PAIRS
# Each pair of REVISION stands beside its bit of the read-data register, so that a later
# release moves the bit to the other tie with a short wire.
set revision_cells {}
foreach bit {0 1 2 3 4 5 6 7} {
    set flop {}
    foreach inst [$block getInsts] {
        if {[string first "u_regs.rdata_q\[$bit\]" [string map {\\ {}} [$inst getName]]] == 0} { lappend flop $inst }
    }
    if {[llength $flop] != 1} { error "read-data register bit $bit: [llength $flop] matches" }
    set pair [list [find_inst "u_regs.u_revision.g_bit\[$bit\].u_high"] [find_inst "u_regs.u_revision.g_bit\[$bit\].u_low"]]
    place_row $pair [centre [lindex $flop 0]]
    foreach cell $pair {
        $cell setDoNotTouch 1
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
    lappend revision_cells {*}$pair
}

# REPAIR
# The tie pairs are held first, because repair merges tie cells whose loads a neighbour serves.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_design
global_connect

# SPARE CELLS
# Clusters stand on a staggered grid: rows spare_pitch apart, points 2 * spare_pitch apart
# along a row, every other row shifted by spare_pitch. Every point then lies within
# spare_pitch (Manhattan) of the nearest grid point, with 20 um of the 150 um target left for
# the spread of a cluster and for points moved off the macros. A point gets a cluster only
# if a standard cell lies within spare_pitch of it.
set spare_pitch [expr {round($spare_pitch_um * $units)}]
lassign [lmap value $spare_offset_um { expr {round($value * $units)} }] spare_offset_x spare_offset_y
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
set halo [expr {round($macro_halo * $units)}]
set logic_points {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $macro_masters} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$master getType] eq "CORE"} {
        lappend logic_points [centre $inst]
    }
}

# Every signal port gets its own buffer beside its pin when the tree is built, so the pins
# count as cells here.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend logic_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

proc serves_cells {point} {
    foreach cell $::logic_points {
        if {[distance $cell $point] <= $::spare_pitch} { return 1 }
    }
    return 0
}

# A point outside the core moves inside it, and a point on a macro or its halo moves to the
# nearest edge of the halo.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
proc free_point {point} {
    lassign $point x y
    set x [expr {max([$::core xMin] + $::row_height, min([$::core xMax] - $::row_height, $x))}]
    set y [expr {max([$::core yMin] + $::row_height, min([$::core yMax] - $::row_height, $y))}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set exits [list [expr {$x - $x0}] [list [expr {$x0 - $::row_height}] $y] [expr {$x1 - $x}] [list [expr {$x1 + $::row_height}] $y] \
            [expr {$y - $y0}] [list $x [expr {$y0 - $::row_height}]] [expr {$y1 - $y}] [list $x [expr {$y1 + $::row_height}]]]
        lassign [lindex [lsort -stride 2 -index 0 -integer $exits] 1] x y
    }
    list $x $y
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

set cluster 0
set spare_cells {}
set spare_nets {}
set report [open $reports/spare_clusters.txt w]
foreach point $grid_points {
    set name [format spare_%02d $cluster]
    set point [free_point $point]
    set nets {}
    set cells {}
    foreach {tie pins} $spare_ties {
        set kind [expr {[string match hi_* $tie] ? "tiehi" : "tielo"}]
        set index [lindex [split $tie _] 1]
        set net [odb::dbNet_create $block ${name}_${tie}]
        set cell [odb::dbInst_create $block [$db findMaster sg13g2_$kind] ${name}_${kind}_$index]
        [$cell findITerm [expr {$kind eq "tiehi" ? "L_HI" : "L_LO"}]] connect $net
        lappend spare_nets $net
        lappend cells $cell
        foreach {spare inputs} $pins {
            foreach input $inputs { dict lappend nets $spare $input $net }
        }
    }
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set cell [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
            foreach {input net} [dict get $nets $kind] {
                [$cell findITerm $input] connect $net
            }
            lappend cells $cell
        }
    }
    place_row $cells $point
    lappend spare_cells {*}$cells
    puts $report "$name [lmap value $point { format %.1f [expr {$value / double($units)}] }]"
    incr cluster
}
close $report
foreach cell $spare_cells {
    $cell setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "SPARE $cluster clusters, [llength $spare_cells] cells with their ties"

# LEGALIZATION
global_connect
detailed_placement

# SETUP REPAIR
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
