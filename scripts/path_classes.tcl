set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set report $::env(CLASS_REPORT)
foreach name {CLASS_DEF CLASS_SDC} {
    if {![file isfile $::env($name)]} { error "missing $name file $::env($name)" }
}

# DESIGN
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
read_def $::env(CLASS_DEF)

# CONSTRAINTS AND PARASITICS
# A layout with a clock tree is timed with propagated clocks, a placed one with ideal clocks.
set tree [expr {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""}]
set ::clock_tree_built $tree
read_sdc $::env(CLASS_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$tree} {
    set_propagated_clock [all_clocks]
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

# CLASSES
# A class is a pair of register groups: the instance name with bit and array indices
# replaced by a star, and the library's register suffix dropped.
proc register_group {pin} {
    set name [get_full_name [$pin instance]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {[0-9]+} $name {#} name
    return $name
}

set classes [dict create]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key [list [register_group $start] [register_group $end]]
    if {![dict exists $classes $key] || $slack < [lindex [dict get $classes $key] 1]} {
        set worst [list [get_full_name $start] [get_full_name $end]]
    } else {
        set worst [lrange [dict get $classes $key] 2 3]
    }
    set previous [expr {[dict exists $classes $key] ? [dict get $classes $key] : {0 1e9}}]
    dict set classes $key [list [expr {[lindex $previous 0] + 1}] [expr {min([lindex $previous 1], $slack)}] {*}$worst]
    incr count
}

set channel [open $report w]
puts $channel [format "# %s, %s, %d failing endpoints" [file tail $::env(CLASS_DEF)] [expr {$tree ? "SPEF" : "placement estimate"}] $count]
puts $channel [format "%-6s %8s  %s" count worst "start group -> end group"]
foreach {key value} [lsort -stride 2 -index {1 1} -real $classes] {
    puts $channel [format "%-6d %8.3f  %s -> %s" [lindex $value 0] [lindex $value 1] {*}$key]
}
puts $channel "\n# worst path of each class"
foreach {key value} [lsort -stride 2 -index {1 1} -real $classes] {
    puts $channel [format "%8.3f  %s -> %s" [lindex $value 1] [lindex $value 2] [lindex $value 3]]
}
close $channel
report_worst_slack -max
report_tns
