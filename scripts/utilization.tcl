set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
    source $::env(FLOW_OVERRIDE)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout $::env(UTIL_DEF)
set report $::env(UTIL_REPORT)
if {![file isfile $layout]} { error "missing layout $layout" }

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $layout
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

proc area_um2 {master} {
    expr {[$master getWidth] / $::units * [$master getHeight] / $::units}
}

# AREAS BY KIND
# Standard cells count with their scan flops, macros count, fill does not.
set scan_masters [dict values $scan_map]
set totals [dict create cells 0.0 scan 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 scan 0 macros 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } elseif {[$master getName] in $scan_masters} {
        set kind scan
    } else {
        set kind cells
    }
    dict set totals $kind [expr {[dict get $totals $kind] + [area_um2 $master]}]
    dict incr counts $kind
}
if {![dict get $counts macros] || ![dict get $counts scan]} {
    error "the layout has [dict get $counts macros] macros and [dict get $counts scan] scan flops"
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set used [expr {[dict get $totals cells] + [dict get $totals scan] + [dict get $totals macros]}]
set utilization [expr {$used / $core_area}]
lassign $utilization_band low high

set channel [open $report w]
puts $channel "layout [file tail $layout]"
foreach kind {cells scan macros fill} label {"standard cells" "scan flops" "macros" "fill (not counted)"} {
    puts $channel [format "%-20s %6d %12.1f um2" $label [dict get $counts $kind] [dict get $totals $kind]]
}
puts $channel [format "%-20s %6s %12.1f um2" "core" "" $core_area]
puts $channel [format "utilization %.2f%% (band %.0f%% to %.0f%%)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} {
    puts $channel "FAIL utilization outside the band"
    close $channel
    error [format "utilization %.2f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
puts $channel "PASS"
close $channel
