set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# FIRST CONNECTED SCAN INPUT
set flop NULL
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} { error "no connected scan input in $::env(CHECK_DEF)" }

# INVERTER AHEAD OF IT
set net [$scan_input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] scan_check_inverter]
set inverted [odb::dbNet_create $block scan_check_inverted]
$scan_input disconnect
$scan_input connect $inverted
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
puts "inverter ahead of [$flop getName]/SCD"
write_def $::env(CHECK_BAD_DEF)
