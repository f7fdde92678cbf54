set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# FIRST FLOP OF A CHAIN
# The flop whose scan input is the first scan_in port. Spare flops have tied scan inputs
# and belong to no chain, so they are passed over.
set flop NULL
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![string match "scan_in*" [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set flop [$iterm getInst]
            set scan_input $iterm
            break
        }
    }
    if {$flop ne "NULL"} break
}
if {$flop eq "NULL"} { error "no flop on a scan_in port in $::env(CHECK_DEF)" }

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
