set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set insertion_limit 2.7
set skew_limit 0.6

set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} { error "unknown corner $corner" }
foreach name {CLOCK_DEF CLOCK_SDC} {
    if {![file isfile $::env($name)]} { error "missing $name file $::env($name)" }
}

# DESIGN
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib }
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed layout is timed on the SPEF that comes with it, a placed one on estimates.
proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {[routed]} {
    error "the routed layout needs its SPEF in CLOCK_SPEF"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# LATENCIES
# The latency of a pin is the arrival of the rising clock edge there, early and late, with
# the constraints' derates. Skew is the spread of the late latencies.
set lines {}
set faults {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set count 0
    set late_low 1e9
    set late_high -1e9
    set early_low 1e9
    set macro_pins 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { incr macro_pins }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} { error "no clock arrival at [get_full_name $pin]" }
        set early_low [expr {min($early_low, $early)}]
        set late_low [expr {min($late_low, $late)}]
        if {$late > $late_high} {
            set late_high $late
            set latest [get_full_name $pin]
        }
        if {$late == $late_low} { set earliest [get_full_name $pin] }
        incr count
    }
    if {!$count} { error "clock $name reaches no register" }
    set skew [expr {$late_high - $late_low}]
    lappend lines [format "%-8s %-5s %5d %3d %8.3f %8.3f %8.3f  %s  %s" $name $corner $count $macro_pins $early_low $late_high $skew $earliest $latest]
    if {$late_high > $insertion_limit} { lappend faults "$name insertion delay [format %.3f $late_high] ns over $insertion_limit ns" }
    if {$skew > $skew_limit} { lappend faults "$name skew [format %.3f $skew] ns over $skew_limit ns" }
}

set channel [open $report w]
puts $channel "# corner $corner, parasitics: $parasitics, layout [file tail $::env(CLOCK_DEF)]"
puts $channel "# clock   corner  pins SRAM min (ns) max (ns) skew (ns) earliest late pin  latest pin"
puts $channel [join $lines \n]
foreach fault $faults { puts $channel "FAIL $fault" }
if {![llength $faults]} { puts $channel "PASS insertion delay within $insertion_limit ns and skew within $skew_limit ns" }
close $channel
puts [join $lines \n]
if {[llength $faults]} { error [join $faults "; "] }
