source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each flop is replaced by the scan twin of its cell, which keeps D, CLK, RESET_B, Q and
# the name. The scan enable is wired now. Until the chains are ordered by place, each scan
# input takes the flop's own output, so that no input floats.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_map [$master getName]]} continue
    set twin [$db findMaster [dict get $scan_map [$master getName]]]
    set name [$inst getName]
    set wiring {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set wiring [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $wiring { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SCE] connect $enable_net
    [$scan_inst findITerm SCD] connect [dict get $wiring Q]
    incr swapped
}
puts "SCAN swapped $swapped flops"
read_constraints

save_stage
