# SRAM HOLD MARGIN
# The SRAM inputs ask up to 1.4 ns of hold, and the fast view is characterized at -55 C
# against -40 C for the cells, so each input keeps a wider hold margin than the rest.
# A delay cell goes in front of every pin short of it, round by round.
proc macro_inputs {} {
    set pins {}
    foreach inst [all_macros] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
            lappend pins [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
        }
    }
    return $pins
}

# Hold slack at a pin over every loaded corner. A pin property names no corner and would
# give the first one alone.
proc hold_slack {pin} {
    set worst 1e9
    foreach corner $::timing_corners {
        foreach path [find_timing_paths -path_delay min -to $pin -scenes $corner] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc short_macro_inputs {} {
    set short {}
    foreach pin [macro_inputs] {
        if {[hold_slack $pin] < $::macro_hold_margin} { lappend short $pin }
    }
    return $short
}

proc repair_macro_hold {parasitics} {
    for {set round 1} {$round <= 4} {incr round} {
        set short [short_macro_inputs]
        puts "HOLD round $round: [llength $short] SRAM inputs under $::macro_hold_margin ns"
        if {![llength $short]} return
        set routed [expr {$parasitics eq "-global_routing"}]
        if {$routed} { global_route -start_incremental }
        foreach pin $short {
            insert_buffer -buffer_cell $::macro_hold_cell -load_pins $pin -buffer_name macro_hold -net_name macro_hold
        }
        detailed_placement
        if {$routed} { global_route -end_incremental }
        estimate_parasitics $parasitics
    }
}

# CONSTANT NETS
# Synthesis leaves one tie cell per value, and placement buffers its loads (reset pins of the
# flops without reset, SRAM mask and test pins) through long trees of buffers and inverters.
# Their edges are slow, and sign-off holds constant nets to the slew limits too, so every
# load of such a tree gets a tie cell of its own beside it, and the tree is removed.
proc constant_loads {net value} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            lappend ::constant_cells $inst
            lappend loads {*}[constant_loads [[$inst findITerm X] getNet] $value]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            lappend ::constant_cells $inst
            lappend loads {*}[constant_loads [[$inst findITerm Y] getNet] [expr {!$value}]]
        } else {
            lappend loads [list $iterm $value]
        }
    }
    return $loads
}

proc split_constant_trees {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
    set outputs {1 L_HI 0 L_LO}
    set count 0
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} { lappend ties $inst }
    }
    foreach tie $ties {
        # Spare and revision ties are held as placed.
        if {[$tie isDoNotTouch]} continue
        set name [[$tie getMaster] getName]
        set value [expr {$name eq "sg13g2_tiehi"}]
        set net [[$tie findITerm [dict get $outputs $value]] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set ::constant_cells {}
        set loads [constant_loads $net $value]
        if {[llength $loads] < 2 && ![llength $::constant_cells]} continue
        foreach load $loads {
            lassign $load iterm level
            set inst [$iterm getInst]
            set new [odb::dbInst_create $block [dict get $masters $level] "tie_[incr count]"]
            set new_net [odb::dbNet_create $block "tie_net_$count"]
            $iterm disconnect
            $iterm connect $new_net
            [$new findITerm [dict get $outputs $level]] connect $new_net
            lassign [$inst getLocation] x y
            $new setLocation $x $y
            $new setPlacementStatus PLACED
        }
        foreach inst [concat $::constant_cells [list $tie]] {
            foreach iterm [$inst getITerms] {
                set inner [$iterm getNet]
                if {$inner ne "NULL" && [$inner getSigType] eq "SIGNAL"} {
                    $iterm disconnect
                    if {![llength [$inner getITerms]] && ![llength [$inner getBTerms]]} { odb::dbNet_destroy $inner }
                }
            }
            odb::dbInst_destroy $inst
        }
    }
    puts "CONSTANTS $count loads now have their own tie cells"
}

# DECAP CELLS
# The router's antenna cure refills the gaps that it opens with decap cells, which break the
# kit's rule M1.b. Each one is replaced by plain fill cells of the same width.
proc replace_decaps {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site_width [[$db findMaster sg13g2_fill_1] getWidth]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set part 0
        foreach size {8 4 2 1} {
            while {$sites >= $size} {
                set fill [odb::dbInst_create $block [$db findMaster sg13g2_fill_$size] "${name}_fill_[incr part]"]
                $fill setOrient $orient
                $fill setLocation $x $y
                $fill setPlacementStatus PLACED
                set x [expr {$x + $size * $site_width}]
                set sites [expr {$sites - $size}]
            }
        }
        incr count
    }
    puts "DECAP $count decap cells replaced by fill"
}

# Latency of the rising edge at a clock pin, slow corner.
proc clock_latency {pin} { get_property $pin arrival_max_rise }

proc balance_macro_clocks {clock} {
    set flops {}
    set macro_pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend macro_pins $pin
        } else {
            lappend flops [clock_latency $pin]
        }
    }
    set flops [lsort -real $flops]
    set median [lindex $flops [expr {[llength $flops] / 2}]]
    foreach pin $macro_pins {
        set added 0
        while {$added < $::macro_clock_stages} {
            set latency [clock_latency $pin]
            if {$median - $latency < $::macro_clock_step / 2} break
            insert_buffer -buffer_cell $::macro_clock_buffer -load_pins $pin -buffer_name macro_clock -net_name macro_clock
            estimate_parasitics -placement
            incr added
        }
        puts [format "CLOCK %s %.3f ns against a median of %.3f ns, %d buffers added" [get_full_name $pin] [clock_latency $pin] $median $added]
    }
    detailed_placement
}

# On the routed database the fill makes way for the delay cells, and the changed nets are
# routed again. One round, judged on extracted wires.
proc repair_macro_hold_routed {rules} {
    set short [short_macro_inputs]
    puts "HOLD routed: [llength $short] SRAM inputs under $::macro_hold_margin ns"
    if {![llength $short]} return
    remove_fillers
    global_route -start_incremental
    foreach pin $short {
        insert_buffer -buffer_cell $::macro_hold_cell -load_pins $pin -buffer_name macro_hold -net_name macro_hold
    }
    detailed_placement
    global_route -end_incremental
    filler_placement $::fill_cells
    global_connect
    detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
    replace_decaps
    global_connect
    extract_parasitics -for_timing -ext_model_file $rules
    puts "HOLD routed: [llength [short_macro_inputs]] SRAM inputs left under $::macro_hold_margin ns"
}
