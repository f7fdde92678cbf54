set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
    source $::env(FLOW_OVERRIDE)
}
source $flow_dir/query.tcl
source $flow_dir/checks.tcl
source $flow_dir/repair.tcl
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# LIBRARIES
# Stages up to placement time the slow corner alone. A stage script that repairs hold sets
# timing_corners to both corners before it sources this file, and FLOW_CORNERS picks one
# corner for the views. The SRAM's fast view is characterized at -55 C.
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    set timing_corners $::env(FLOW_CORNERS)
} elseif {![info exists timing_corners]} {
    set timing_corners slow
}
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set scene [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scene $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach master $macro_masters {
        read_liberty {*}$scene $kit/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
    }
}

# DESIGN
# The first stage starts from the synthesized netlist, every later one from the database
# of the stage before it.
if {$::env(FLOW_IN) eq $::env(FLOW_NETLIST)} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
} else {
    read_db $::env(FLOW_IN)
}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_decap_*}

# CONSTRAINTS
# A stage that replaces registers reads the constraints only afterwards, because they name registers.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}

proc save_stage {} {
    write_db $::env(FLOW_OUT)
    if {[info exists ::env(FLOW_DEF)] && $::env(FLOW_DEF) ne ""} {
        write_def $::env(FLOW_DEF)
    }
}
