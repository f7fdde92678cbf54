set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set report $::env(UNIT_REPORT)
set spare_slack 1.5
foreach name {UNIT_DEF UNIT_SDC UNIT_SPEF} {
    if {![file isfile $::env($name)]} { error "missing $name file $::env($name)" }
}

# DESIGN
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
read_def $::env(UNIT_DEF)
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(UNIT_SPEF)

# SLACK BY UNIT
# The worst setup slack of the paths that end in each unit, with the count of endpoints that
# have less than the slack that a change through a spare cluster needs.
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    set unit [expr {[regexp {^(u_[a-z_]+)\.} $name -> prefix] ? $prefix : "ports and top"}]
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} { dict set units $unit [list 0 1e9 0 {}] }
    lassign [dict get $units $unit] count worst thin worst_end
    incr count
    if {$slack < $spare_slack} { incr thin }
    if {$slack < $worst} {
        set worst $slack
        set worst_end $name
    }
    dict set units $unit [list $count $worst $thin $worst_end]
}
if {![dict size $units]} { error "no timing path found" }

set channel [open $report w]
puts $channel [format "# %s, slow corner, %s" [file tail $::env(UNIT_DEF)] [file tail $::env(UNIT_SPEF)]]
puts $channel [format "%-14s %9s %9s %12s  %s" unit endpoints "worst ns" "under $spare_slack" "worst endpoint"]
foreach {unit value} [lsort -stride 2 -index {1 1} -real -decreasing $units] {
    lassign $value count worst thin worst_end
    puts $channel [format "%-14s %9d %9.3f %12d  %s" $unit $count $worst $thin $worst_end]
}
close $channel

# NAMED ENDPOINTS AND NETS
# The worst setup path to each pin of UNIT_ENDPOINTS and through each net of UNIT_THROUGH.
proc path_line {channel label paths} {
    if {![llength $paths]} { error "no timing path for $label" }
    set path [lindex $paths 0]
    puts $channel [format "%-40s %9.3f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set endpoints [expr {[info exists ::env(UNIT_ENDPOINTS)] ? $::env(UNIT_ENDPOINTS) : {}}]
set nets [expr {[info exists ::env(UNIT_THROUGH)] ? $::env(UNIT_THROUGH) : {}}]
if {[llength $endpoints] || [llength $nets]} {
    set channel [open $report a]
    puts $channel ""
    puts $channel [format "%-40s %9s  %s" "endpoint or net" "worst ns" "path"]
    foreach pin $endpoints {
        path_line $channel $pin [find_timing_paths -path_delay max -to [get_pins $pin]]
    }
    foreach net $nets {
        path_line $channel "through $net" [find_timing_paths -path_delay max -through [get_nets $net]]
    }
    close $channel
}
