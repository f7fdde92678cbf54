set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set rules $platform/IHP_rcx_patterns.rules

# VIA RESISTANCE
# The platform's RC script, which the constraints source for the placement estimates, leaves
# a tenth of the kit's via resistance in the database (2 ohms a Via1 to Via4 cut against 20).
# Sign-off extracts with the kit's figures, so every extraction of this stage first sets each
# cut layer back to the resistance that the kit's technology LEF gives it.
set channel [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set via_resistance [dict create]
set layer ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^LAYER (\S+)} $line - name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE ([0-9.eE+-]+) ;} $line - ohms]} {
        dict set via_resistance $layer $ohms
    } elseif {[regexp {^END (\S+)} $line - name] && $name eq $layer} {
        set layer ""
    }
}
close $channel
if {![dict size $via_resistance]} {
    error "no cut layer resistance in the kit's technology LEF"
}

# PARASITICS AT THE SIGN-OFF'S RC CORNERS
# The router extracts nominal wires, while sign-off times the slow corner with the capacitance
# of every net scaled up (maximum RC) and the fast corner scaled down (minimum RC). The stage
# writes the nominal extraction and reads it back at each corner with the SPEF capacitance
# unit scaled the same way.
proc read_corner_parasitics {} {
    dict for {layer ohms} $::via_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rules
    set nominal [file rootname $::env(FLOW_OUT)]_nominal.spef
    write_spef $nominal
    foreach {corner scale} [list slow $::rc_max_scale fast $::rc_min_scale] {
        set scaled [file rootname $::env(FLOW_OUT)]_$corner.spef
        set in [open $nominal]
        set out [open $scaled w]
        while {[gets $in line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                set line "*C_UNIT $scale PF"
            }
            puts $out $line
            if {[string match {\*NAME_MAP*} $line]} {
                fcopy $in $out
                break
            }
        }
        close $in
        close $out
        read_spef -corner $corner $scaled
    }
}

# PORT BUDGET REFERENCE
# The constraints name as reference the register nearest the mean clock arrival, chosen when
# they are read. With max_rc_reference_extracted set, the stage reads them after its
# extraction, so that the reference is the one that sign-off picks from its own parasitics.
# Read before, the reference can stand well off the mean at the fast corner, and the stage
# then sees hold at the input ports with margin that sign-off does not find.
if {[info exists max_rc_reference_extracted] && $max_rc_reference_extracted} {
    read_corner_parasitics
    read_constraints
    set_propagated_clock [all_clocks]
} else {
    read_constraints
    set_propagated_clock [all_clocks]
    read_corner_parasitics
}
report_corner_slacks $reports/12_slack_before.txt

# POWER RECOVERY
# With max_rc_recover_power set, cells on paths with slack beyond max_rc_recover_margin are
# sized down on the scaled parasitics. Slew and capacitance are then repaired on the same
# parasitics, and the repair rounds below mend any path that ends under the stage's margins.
if {[info exists max_rc_recover_power]} {
    remove_fillers
    global_route -start_incremental
    repair_timing -recover_power $max_rc_recover_power -setup_margin $max_rc_recover_margin
    repair_design
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    replace_decaps
    global_connect
    read_corner_parasitics
    report_corner_slacks $reports/12_slack_recovered.txt
}

# REPAIR ROUNDS
# Each round mends slew and capacitance, then sizes and buffers for timing on the scaled
# parasitics, routes the changed nets again and extracts anew. Sign-off holds slew and
# capacitance at the same corners, so rounds end once both corners meet their margins and
# neither limit is broken.
for {set round 1} {$round <= $max_rc_rounds} {incr round} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    puts "MAX RC round $round: setup slack [format %.3f $setup], hold slack [format %.3f $hold],\
        $slew pins over the slew limit, $load over the capacitance limit"
    if {$setup >= $max_rc_setup_margin && $hold >= $eco_hold_margin && $slew == 0 && $load == 0} break
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $max_rc_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    replace_decaps
    global_connect
    read_corner_parasitics
}

check_placement -verbose
check_supply_pins
check_antennas -report_file $reports/12_antennas.txt

save_stage

# REPORTS
read_corner_parasitics
report_design_area > $reports/12_area.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/12_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/12_hold.txt
report_corner_slacks $reports/12_slack.txt
