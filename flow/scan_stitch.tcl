source [file join [file dirname [info script]] setup.tcl]
read_constraints
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a flop, through clock gates, buffers and inverters.
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne "NULL"} {
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} { error "cannot trace the clock of [$flop getName] through [$inst getName]" }
        set net [$input getNet]
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} { error "the clock of [$flop getName] starts at no port" }
    [lindex $ports 0] getName
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [to_microns $x] [to_microns $y]
}

# A synchronizer's first stage may go metastable, so it must not drive a scan output.
proc first_stage {inst} { string match *sync*stage1_q* [$inst getName] }

# A flop whose RESET_B is tied high holds data that no reset clears, and a scan output
# behind it stays unknown after reset in functional mode. Every chain ends on one whose
# RESET_B comes, through buffers and inverters, from a port or from logic, not a tie cell.
proc has_reset {flop} {
    set pin [$flop findITerm RESET_B]
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} { return 0 }
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 0 }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 1 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 1
}

proc valid_end {flop} { expr {[has_reset $flop] && ![first_stage $flop]} }

# SCAN FLOPS BY CLOCK
set scan_masters [dict values $scan_map]
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict lappend domains [clock_root $inst] $inst
    }
}

# ORDER BY PLACE
# Each clock's flops are cut into vertical stripes of equal count, one a chain. A chain runs
# down the west half of its stripe and back up the east half, so that both of its ends lie
# near the scan pins on the north edge.
proc by_x {a b} { expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1} }

proc snake {flops downward} {
    set band 30.0
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int([lindex [location $flop] 1] / $band)}] $flop
    }
    set order {}
    set east 1
    foreach row [lsort -integer [expr {$downward ? "-decreasing" : "-increasing"}] [dict keys $rows]] {
        set cells [lsort -command by_x [dict get $rows $row]]
        lappend order {*}[expr {$east ? $cells : [lreverse $cells]}]
        set east [expr {!$east}]
    }
    return $order
}

# A stripe without a flop to end on takes the nearest such flop of a neighbouring stripe
# that has one to spare.
proc end_flops {stripe} {
    set found {}
    foreach flop $stripe { if {[valid_end $flop]} { lappend found $flop } }
    return $found
}

proc lend_end {stripes k} {
    set stripe [lindex $stripes $k]
    set edge_x [lindex [location [lindex $stripe [expr {$k == 0 ? "end" : 0}]]] 0]
    set best {}
    foreach other [list [expr {$k - 1}] [expr {$k + 1}]] {
        if {$other < 0 || $other >= [llength $stripes]} continue
        set ends [end_flops [lindex $stripes $other]]
        if {[llength $ends] < 2} continue
        foreach flop $ends {
            set gap [expr {abs([lindex [location $flop] 0] - $edge_x)}]
            if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $other $flop] }
        }
    }
    if {![llength $best]} { return $stripes }
    lassign $best gap other flop
    set donor [lindex $stripes $other]
    set donor [lreplace $donor [lsearch -exact $donor $flop] [lsearch -exact $donor $flop]]
    puts [format "SCAN stripe %d takes %s from stripe %d, %.0f um away" $k [$flop getName] $other $gap]
    lset stripes $other $donor
    lset stripes $k [lsort -command by_x [concat $stripe [list $flop]]]
    return $stripes
}

set chains [dict create]
dict for {clock indexes} $scan_chains {
    if {![dict exists $domains $clock]} { error "no scan flops on $clock" }
    set flops [lsort -command by_x [dict get $domains $clock]]
    set count [llength $indexes]
    set total [llength $flops]
    set stripes {}
    for {set k 0} {$k < $count} {incr k} {
        lappend stripes [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    }
    for {set k 0} {$k < $count} {incr k} {
        if {![llength [end_flops [lindex $stripes $k]]]} { set stripes [lend_end $stripes $k] }
    }
    for {set k 0} {$k < $count} {incr k} {
        set stripe [lindex $stripes $k]
        set half [expr {[llength $stripe] / 2}]
        set chain [concat [snake [lrange $stripe 0 [expr {$half - 1}]] 1] [snake [lrange $stripe $half end] 0]]
        # The end flop nearest the tail of the chain moves to the tail.
        set last -1
        for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
            if {[valid_end [lindex $chain $position]]} {
                set last $position
                break
            }
        }
        if {$last < 0} { error "scan chain [lindex $indexes $k] has no flop with a reset to end on" }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        dict set chains [lindex $indexes $k] $chain
    }
    dict unset domains $clock
}
if {[dict size $domains]} { error "scan flops on clocks without chains: [dict keys $domains]" }

# STITCHING
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    $bterm getNet
}

dict for {index chain} $chains {
    set previous [port_net scan_in\[$index\]]
    foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    # The RTL ties the scan output low, through a port buffer. The buffer stays, and the
    # chain's last flop drives it in place of the tie.
    set port [port_net scan_out\[$index\]]
    set driver [driver_of $port]
    if {$driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL"} {
        error "scan_out\[$index\] has no port buffer"
    }
    set tie [$input getNet]
    $input connect $previous
    if {[llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }
    puts "SCAN chain $index: [llength $chain] flops"
}

# CHAIN REPORT
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
dict for {index chain} $chains {
    set clock [clock_root [lindex $chain 0]]
    puts $report "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report

save_stage
