# Arguments: output folder, top, NTAPS (empty for the RTL default), threads, SDC, sources
lassign $argv out_dir top ntaps threads sdc
set sources [lrange $argv 5 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# The slow corner comes first because it sets the time unit, and the macros come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
# The technology LEF gives the wire model, without which the library's wire load model applies.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops are swapped in by the layout flow, and delay cells are kept for hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTER RULES
# Every register of the RTL keeps its name and polarity, so that sign-off can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
if {$ntaps eq ""} {
    read_rtl -top $top {*}$sources
} else {
    read_rtl -top $top -parameter NTAPS=$ntaps {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# RELEASE HOOK
# A release that needs cells kept as written names its own script in SYNTH_HOOK.
if {[info exists ::env(SYNTH_HOOK)] && $::env(SYNTH_HOOK) ne ""} {
    source $::env(SYNTH_HOOK)
}

# SYNTHESIS
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/timing.txt
write_netlist $out_dir/$top.v
