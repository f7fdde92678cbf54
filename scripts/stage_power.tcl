set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach name {STAGE_DEF STAGE_SDC STAGE_ACTIVITY} {
    if {![file isfile $::env($name)]} { error "missing $name file $::env($name)" }
}

# DESIGN AT THE TYPICAL CORNER
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib }
read_def $::env(STAGE_DEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# WIRES FROM GLOBAL ROUTES
# The layout before detailed routing has no wires, so every net takes the parasitics of a
# global route on the flow's layers.
set_routing_layers -signal Metal2-TopMetal1
global_route -allow_congestion
estimate_parasitics -global_routing

# WORKLOAD ACTIVITY
# The activity file is the sign-off's, from the workload run on this layout's netlist.
namespace eval ::so {}
source $::env(STAGE_ACTIVITY)

# POWER
set report [open $::env(STAGE_REPORT) w]
puts $report "layout $::env(STAGE_DEF)"
puts $report "activity $::env(STAGE_ACTIVITY)"
close $report
report_power >> $::env(STAGE_REPORT)
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
set report [open $::env(STAGE_REPORT) a]
puts $report [format "STAGE POWER %.3f mW" [expr {$total * 1e3}]]
close $report
