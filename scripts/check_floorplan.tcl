set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
    source $::env(FLOW_OVERRIDE)
}
source $flow_dir/query.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set results {}
set failures 0
proc result {ok text} {
    global results failures
    lappend results "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr failures }
}
proc near {a b {tolerance 0.01}} { expr {abs($a - $b) <= $tolerance} }
proc box_of {rect} {
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { to_microns $value }
}

# OUTLINE AND UTILIZATION
lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
result [expr {[near $width $core_width] && [near $height $core_height]}] \
    "core is [format %.2f $width] x [format %.2f $height] um, settings [format %.2f $core_width] x [format %.2f $core_height]"
result [expr {abs($width / $height - 1.5) < 0.01}] "core aspect ratio [format %.3f [expr {$width / $height}]], 3:2 wanted"

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set used [expr {$used + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
set utilization [expr {$used / ($width * $height)}]
lassign $utilization_band low high
result [expr {$utilization >= $low && $utilization <= $high}] \
    "utilization [format %.1f [expr {100 * $utilization}]]%, band [expr {100 * $low}] to [expr {100 * $high}]%"

# MACROS
# Corner, orientation and the edge that the pins face, for each bank.
set sample_banks [macros_under u_smp 2]
set tap_banks [macros_under u_bank 3]
set history_banks [macros_under u_hist 2]
set expected [list \
    [lindex $sample_banks 0] R0 south west north \
    [lindex $sample_banks 1] MX north west south \
    [lindex $tap_banks 0] MX north - south \
    [lindex $tap_banks 1] R0 south - - \
    [lindex $tap_banks 2] MX north - - \
    [lindex $history_banks 0] R0 south east north \
    [lindex $history_banks 1] MX north east -]
foreach {inst orient facing side level} $expected {
    set name [$inst getName]
    lassign [macro_box $inst] x0 y0 x1 y1
    result [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient], $orient wanted"
    result [expr {[pin_edge $inst] eq $facing}] "$name pins face [pin_edge $inst], $facing wanted"
    if {$side eq "west"} { result [near $x0 $core_left 0.5] "$name stands on the west edge" }
    if {$side eq "east"} { result [near $x1 $core_right 0.5] "$name stands on the east edge" }
    if {$level eq "north"} { result [expr {$core_top - $y1 < [to_microns [[find_site $site_name] getHeight]]}] "$name stands on the north edge" }
    if {$level eq "south"} { result [near $y0 $core_bottom 0.5] "$name stands on the south edge" }
}
lassign [macro_box [lindex $tap_banks 0]] - - - bank0_top
lassign [macro_box [lindex $tap_banks 1]] bank1_left bank1_bottom bank1_right bank1_top
lassign [macro_box [lindex $tap_banks 2]] - bank2_bottom
set channel [expr {$bank1_bottom - $bank0_top}]
result [expr {$channel >= $bank_channel && $channel < $bank_channel + 4}] "tap-bank capture channel [format %.2f $channel] um, $bank_channel wanted"
result [expr {$bank2_bottom - $bank1_top >= 2 * $macro_halo}] "tap banks 1 and 2 are [format %.2f [expr {$bank2_bottom - $bank1_top}]] um apart"
lassign [macro_box [lindex $history_banks 1]] - history1_bottom
result [expr {$history1_bottom - [lindex [macro_box [lindex $tap_banks 2]] 3] >= $macro_halo}] "history bank 1 stands above the halo of the tap-bank stack"

# KEEP-OUTS
# No cell overlaps a macro's halo: 40 um on every edge, 10 um on the pin edges of tap banks 0 and 1.
set halo_boxes {}
foreach inst [all_macros] {
    set halo [dict create west $macro_halo south $macro_halo east $macro_halo north $macro_halo]
    if {$inst in [lrange $tap_banks 0 1]} { dict set halo [pin_edge $inst] $pin_side_halo }
    lassign [macro_box $inst] x0 y0 x1 y1
    lappend halo_boxes [$inst getName] [list [expr {$x0 - [dict get $halo west]}] [expr {$y0 - [dict get $halo south]}] \
                                              [expr {$x1 + [dict get $halo east]}] [expr {$y1 + [dict get $halo north]}]]
}
foreach {name box} $halo_boxes {
    lassign $box hx0 hy0 hx1 hy1
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        if {$x0 < $hx1 - 0.001 && $hx0 < $x1 - 0.001 && $y0 < $hy1 - 0.001 && $hy0 < $y1 - 0.001} {
            lappend intruders [$inst getName]
        }
    }
    result [expr {[llength $intruders] == 0}] "halo of $name is free of cells[expr {[llength $intruders] ? ", [llength $intruders] inside, first [lindex $intruders 0]" : ""}]"
}

# READ CAPTURE
# Every DOUT pin in use drives capture flops and nothing else, close beside the macro: within
# the reach past its pin-side halo.
foreach inst [all_macros] {
    set reach [expr {($inst in [lrange $tap_banks 0 1] ? $pin_side_halo : $macro_halo) + $capture_reach}]
    set unbuffered 0
    set far {}
    set wrong {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {[$load getInst] ne $inst} { lappend loads $load }
        }
        if {[llength $loads] == 0} continue
        set flops [lmap load $loads { expr {[string match *df* [[[$load getInst] getMaster] getName]] ? [$load getInst] : [continue]} }]
        if {[llength $flops] != [llength $loads] || [llength [$net getBTerms]] != 0} {
            lappend wrong [[$iterm getMTerm] getName]
            continue
        }
        lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
        foreach flop $flops {
            lassign [box_of [$flop getBBox]] fx0 fy0 fx1 fy1
            set distance [expr {abs(($px0 + $px1 - $fx0 - $fx1) / 2) + abs(($py0 + $py1 - $fy0 - $fy1) / 2)}]
            if {$distance > $reach} { lappend far "[[$iterm getMTerm] getName] [format %.0f $distance] um" }
        }
        incr unbuffered
    }
    set name [$inst getName]
    result [expr {[llength $wrong] == 0 && $unbuffered > 0}] "$name: $unbuffered DOUT pins drive only capture flops[expr {[llength $wrong] ? ", not [llength $wrong], first [lindex $wrong 0]" : ""}]"
    result [expr {[llength $far] == 0}] "$name: capture flops within $reach um of their DOUT pins[expr {[llength $far] ? ", [llength $far] beyond, first [lindex $far 0]" : ""}]"
}

# PINS
proc pin_place {name} {
    global core_left core_right core_bottom core_top block
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    lassign [box_of $box] x0 y0 x1 y1
    lassign [box_of [$block getDieArea]] dx0 dy0 dx1 dy1
    set edge [expr {$x0 <= $dx0 + 0.01 ? "west" : $x1 >= $dx1 - 0.01 ? "east" : $y1 >= $dy1 - 0.01 ? "north" : $y0 <= $dy0 + 0.01 ? "south" : "inside"}]
    list $edge [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
lassign [macro_box [lindex $sample_banks 1]] - - - west_low
lassign [macro_box [lindex $sample_banks 0]] - west_high
lassign [macro_box [lindex $history_banks 1]] - - - east_low
lassign [macro_box [lindex $history_banks 0]] - east_high
lassign [box_of [$block getDieArea]] - - die_right
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lassign [pin_place $name] edge x y
    if {[string match smp_* $name]} {
        set ok [expr {$edge eq "west" && $y > $west_low && $y < $west_high}]
    } elseif {[string match sym_* $name]} {
        set ok [expr {$edge eq "east" && $y > $east_low && $y < $east_high}]
    } elseif {$name in {clk rst_n}} {
        set ok [expr {$edge eq "north" && abs($x - $die_right / 2) <= $centre_pin_reach}]
    } else {
        set ok [expr {$edge eq "north"}]
    }
    if {!$ok} { lappend misplaced "$name ($edge)" }
}
result [expr {[llength $misplaced] == 0}] "ports on their edges[expr {[llength $misplaced] ? ": [join $misplaced {, }]" : ""}]"

# PIN ORDER
# A layout placed anew keeps the pin order of the layout that it follows on each edge, from
# south to north on the west and east edges and from west to east on the north edge.
if {[info exists ::env(CHECK_PIN_ORDER_DEF)]} { set pin_order_def $::env(CHECK_PIN_ORDER_DEF) }
if {[info exists pin_order_def]} {
    set channel [open $pin_order_def]
    set text [read $channel]
    close $channel
    set reference [dict create west {} east {} north {} south {}]
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text - rx0 ry0 rx1 ry1] ||
        ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text - section]} {
        result 0 "no DIEAREA or PINS section in $pin_order_def"
        set section ""
    }
    foreach {- entry} [regexp -all -inline {\n\s+- ([^;]*;)} $section] {
        if {[string match "*+ SPECIAL*" $entry]} continue
        if {![regexp {^(\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry - name x y]} {
            result 0 "pin entry of $pin_order_def not read: [string trim $entry]"
            continue
        }
        set reach [dict create west [expr {$x - $rx0}] east [expr {$rx1 - $x}] south [expr {$y - $ry0}] north [expr {$ry1 - $y}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
        dict lappend reference $side [list [string map {\\ {}} $name] [expr {$side in {north south} ? $x : $y}]]
    }
    foreach side {west east north south} {
        set expected [lmap pin [lsort -index 1 -integer [dict get $reference $side]] { lindex $pin 0 }]
        set placed {}
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            lassign [pin_place [$bterm getName]] edge x y
            if {$edge eq $side} { lappend placed [list [$bterm getName] [expr {$side in {north south} ? $x : $y}]] }
        }
        set placed [lmap pin [lsort -index 1 -real $placed] { lindex $pin 0 }]
        set first ""
        foreach want $expected have $placed {
            if {$want ne $have} { set first "first difference $have where $want stands"; break }
        }
        result [expr {$first eq ""}] "[llength $placed] pins on the $side edge in the order of $pin_order_def[expr {$first eq "" ? "" : ", $first"}]"
    }
}

# SCAN CHAINS
# Scan data may pass buffers, delay cells and inverters that repair put in, as long as it
# reaches each scan input and scan_out uninverted. Setup repair builds inverter pairs on
# flop outputs that also feed the next flop's scan input.
proc repeater {inst} {
    set pins [lmap iterm [$inst getITerms] { expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm} }]
    if {[llength $pins] != 2} { return 0 }
    expr {[string match *inv* [[$inst getMaster] getName]] ? 2 : 1}
}
proc downstream {net} {
    set loads {}
    set nets [list [list $net 0]]
    set seen [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [repeater $inst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads [list $inst $inverted]
            } elseif {$kind} {
                set next_inverted [expr {$kind == 2 ? !$inverted : $inverted}]
                foreach other [$inst getITerms] {
                    if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
                    set next [list [$other getNet] $next_inverted]
                    if {$next ni $seen} {
                        lappend nets $next
                        lappend seen $next
                    }
                }
            }
        }
    }
    list $loads $seen
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell findITerm A]}]
        set net [$input getNet]
    }
    lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0
}

# A spare flop has its clock pin on a tie cell and stays off the chains.
proc clock_tied {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set scan_masters [dict values $scan_map]
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[clock_tied $inst]} {
        incr spare_flops
    } else {
        lappend scan_flops [$inst getName]
    }
}
set chained {}
dict for {clock indexes} $scan_chains {
    foreach index $indexes {
        set net [[$block findBTerm scan_in\[$index\]] getNet]
        set out_net [[$block findBTerm scan_out\[$index\]] getNet]
        set length 0
        set last ""
        set foreign {}
        while {1} {
            lassign [downstream $net] next reached
            if {[llength $next] == 0} break
            if {[llength $next] > 1} { result 0 "scan chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
            lassign [lindex $next 0] flop inverted
            if {$inverted} { result 0 "scan chain $index is inverted ahead of [$flop getName]"; break }
            set last $flop
            if {[dict exists $chained [$last getName]]} { result 0 "scan chain $index loops at [$last getName]"; break }
            dict set chained [$last getName] $index
            if {[clock_port $last] ne $clock} { lappend foreign [$last getName] }
            incr length
            set net [[$last findITerm Q] getNet]
        }
        set ends [expr {$last ne "" && [list $out_net 0] in $reached}]
        result [expr {$length > 0 && $ends}] "scan chain $index runs from scan_in\[$index\] to scan_out\[$index\] through $length flops"
        result [expr {[llength $foreign] == 0}] "scan chain $index stays on $clock[expr {[llength $foreign] ? ", [llength $foreign] flops on another clock" : ""}]"
        result [expr {$last ne "" && ![string match *sync*stage1_q* [$last getName]]}] "scan chain $index does not end on a synchronizer's first stage"
    }
}
set unchained [lmap name $scan_flops { expr {[dict exists $chained $name] ? [continue] : $name} }]
result [expr {[llength $unchained] == 0}] "every scan flop is on a chain ([llength $scan_flops] flops, [llength $unchained] left out[expr {$spare_flops ? ", $spare_flops spares with a tied clock not counted" : ""}])"

set plain {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_map [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
result [expr {[llength $plain] == 0}] "no flop is left without scan ([llength $plain])"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set routing [lmap layer [$tech getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
set allowed [lrange $routing [lsearch $routing Metal1] [lsearch $routing TopMetal1]]
result [expr {$min_routing_layer in $allowed && $max_routing_layer in $allowed}] "signal routing $min_routing_layer to $max_routing_layer lies within Metal1 to TopMetal1"
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia] == 0 && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
result [expr {$top_shapes == 0}] "nothing is drawn on TopMetal2 ($top_shapes shapes)"
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
}
result [expr {[dict keys $supply_layers] eq $supply_pin_layer}] "supply pins on [join [dict keys $supply_layers] {, }], $supply_pin_layer wanted"

# REPORT
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $results \n]
puts $channel "[expr {$failures ? "FAILED, $failures of [llength $results]" : "PASSED, all [llength $results]"}] floorplan and scan checks"
close $channel
exit [expr {$failures ? 1 : 0}]
