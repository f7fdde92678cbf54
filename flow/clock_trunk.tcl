set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_constraints
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

proc clock_loads {net} {
    get_pins -quiet -of_objects $net -filter "direction == input"
}

# Clock nets that the instance of a load pin drives: none for a register or an SRAM.
proc clock_outputs {pin} {
    set nets {}
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} { lappend nets [get_nets -of_objects $output] }
    }
    return $nets
}

proc sinks_below {net} {
    set sinks {}
    foreach pin [clock_loads $net] {
        set outputs [clock_outputs $pin]
        if {![llength $outputs]} {
            lappend sinks $pin
        }
        foreach output $outputs {
            lappend sinks {*}[sinks_below $output]
        }
    }
    return $sinks
}

proc median_latency {pins} {
    set latencies [lsort -real [lmap pin $pins { clock_latency $pin }]]
    lindex $latencies [expr {[llength $latencies] / 2}]
}

proc output_net {inst} {
    get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}

# A point inside a macro's halo moves out to the nearest edge of the halo.
proc clear_of_macros {x y} {
    foreach inst [all_macros] {
        lassign [macro_box $inst] x0 y0 x1 y1
        set x0 [expr {$x0 - $::macro_halo}]
        set y0 [expr {$y0 - $::macro_halo}]
        set x1 [expr {$x1 + $::macro_halo}]
        set y1 [expr {$y1 + $::macro_halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set exits [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
            [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
        lassign [lindex [lsort -stride 2 -index 0 -real $exits] 1] x y
    }
    list $x $y
}

# Delay buffers go in front of the load pins one at a time, until the median latency of the
# sinks comes within half a buffer of the target.
proc delay_to {load_pins sinks target} {
    set added 0
    set latency [median_latency $sinks]
    while {$added < $::tap_delay_stages && $target - $latency > $::tap_delay_step / 2} {
        global_route -start_incremental
        set buffer [insert_buffer -buffer_cell $::tap_delay_buffer -load_pins $load_pins -buffer_name clk_delay -net_name clk_delay]
        global_route -end_incremental
        estimate_parasitics -global_routing
        set load_pins [get_pins -of_objects $buffer -filter "direction == input"]
        set latency [median_latency $sinks]
        incr added
    }
    return $added
}

proc move_to_net {pin net} {
    set iterm [sta::sta_to_db_pin $pin]
    global_route -start_incremental
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
    global_route -end_incremental
    estimate_parasitics -global_routing
}

proc report_latency {label} {
    set pins [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
    set latencies [lsort -real -index 0 [lmap pin $pins { list [clock_latency $pin] [get_full_name $pin] }]]
    lassign [lindex $latencies 0] low earliest
    lassign [lindex $latencies end] high latest
    puts [format "CLOCK %s: clk latency %.3f to %.3f ns, skew %.3f ns over %d flops and SRAM clock pins (earliest %s, latest %s)" \
        $label $low $high [expr {$high - $low}] [llength $pins] $earliest $latest]
}

# GATE SPLITS
# A gate whose registers lie on either side of a macro, or in two far groups, gets a tree that
# detours between them and comes later than every other branch, which the branch balance
# then pays for on the whole clock. With clock_gate_split_span set, the registers that a gate
# has in the capture channel between tap banks 0 and 1 move to a clone of their own, and a
# gate whose other registers span more than that half perimeter is cloned once more for the
# second of two clusters. Every clone keeps the enable and test enable of its gate.
proc register_point {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    list [to_microns $x] [to_microns $y]
}

proc span_of {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc two_clusters {points} {
    set first [lindex $points 0]
    foreach round {1 2} {
        set far -1
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - [lindex $first 0]) + abs([lindex $point 1] - [lindex $first 1])}]
            if {$distance > $far} {
                set far $distance
                set second $point
            }
        }
        if {$round == 1} { set first $second }
    }
    set centres [list $first $second]
    for {set round 0} {$round < 20} {incr round} {
        set sides {}
        set sums {{0.0 0.0 0} {0.0 0.0 0}}
        foreach point $points {
            lassign $point x y
            set near [lmap centre $centres { expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])} }]
            set side [expr {[lindex $near 1] < [lindex $near 0] ? 1 : 0}]
            lappend sides $side
            lassign [lindex $sums $side] sum_x sum_y count
            lset sums $side [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
        }
        set moved [lmap sum $sums { lassign $sum sum_x sum_y count; list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}] }]
        if {$moved eq $centres} break
        set centres $moved
    }
    return $sides
}

# A clone of the gate of clock pin $pin, with the listed register clock pins moved behind it.
proc clone_gate {pin registers suffix} {
    set gate [sta::sta_to_db_inst [$pin instance]]
    set clone [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_$suffix"]
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set clone_net [odb::dbNet_create $::block "[$net getName]_$suffix"]
            [$clone findITerm $name] connect $clone_net
        } else {
            [$clone findITerm $name] connect $net
        }
    }
    $clone setLocation {*}[$gate getLocation]
    $clone setPlacementStatus PLACED
    foreach register $registers {
        set iterm [sta::sta_to_db_pin $register]
        $iterm disconnect
        $iterm connect $clone_net
    }
    return [$clone getName]
}

set root_port [$block findBTerm clk]
set root_net [get_nets [[$root_port getNet] getName]]
if {[info exists clock_gate_split_span]} {
    lassign [macros_under u_bank 3] bank0 bank1
    lassign [macro_box $bank0] channel_x0 - channel_x1 channel_y0
    lassign [macro_box $bank1] - channel_y1
    foreach pin [clock_loads $root_net] {
        set gated [clock_outputs $pin]
        if {[llength $gated] != 1} continue
        set inside {}
        set outside {}
        foreach register [clock_loads $gated] {
            lassign [register_point $register] x y
            if {$x > $channel_x0 && $x < $channel_x1 && $y > $channel_y0 && $y < $channel_y1} {
                lappend inside $register
            } else {
                lappend outside $register
            }
        }
        if {[llength $inside] && [llength $outside]} {
            set clone [clone_gate $pin $inside channel]
            puts [format "CLOCK split %s: %d registers in the capture channel behind %s" [get_full_name [$pin instance]] [llength $inside] $clone]
        }
        set points [lmap register $outside { register_point $register }]
        if {[llength $outside] < 2 * $clock_cluster_size || [span_of $points] <= $clock_gate_split_span} continue
        set far {}
        foreach register $outside side [two_clusters $points] {
            if {$side} { lappend far $register }
        }
        set clone [clone_gate $pin $far split]
        puts [format "CLOCK split %s: %d registers over %.0f um, %d of them behind %s" [get_full_name [$pin instance]] \
            [llength $outside] [span_of $points] [llength $far] $clone]
    }
    global_connect
}

# CLOCK GATES
# Placement leaves a clock gate beside its enable logic, up to 450 um from its registers.
# Each gate moves to the centre of its registers, which keeps the tree behind it shallow.
foreach pin [clock_loads $root_net] {
    set gated [clock_outputs $pin]
    if {![llength $gated]} continue
    set sum_x 0.0
    set sum_y 0.0
    set registers [sinks_below $gated]
    foreach register $registers {
        lassign [[sta::sta_to_db_pin $register] getAvgXY] - x y
        set sum_x [expr {$sum_x + [to_microns $x]}]
        set sum_y [expr {$sum_y + [to_microns $y]}]
    }
    lassign [clear_of_macros [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]] x y
    set gate [sta::sta_to_db_inst [$pin instance]]
    $gate setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
}
detailed_placement

# CLOCK SINKS
# The trunk takes every load of the clk pin: register and SRAM clock pins, and clock gates,
# which weigh as much as the registers behind them.
set clock_sinks {}
foreach pin [clock_loads $root_net] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set gated [clock_outputs $pin]
    set weight [expr {[llength $gated] ? [llength [sinks_below $gated]] : 1}]
    lappend clock_sinks [list $pin [to_microns $x] [to_microns $y] $weight [llength $gated]]
}

# TAP POINTS
# The first tap starts at the sink farthest from the clk pin, each further one at the sink
# farthest from those before it. Each tap then moves to the weighted centre of its sinks.
set port_box [$root_port getBBox]
set root_x [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set centres {}
set origins [list [list $root_x $root_y]]
for {set i 0} {$i < $tap_count} {incr i} {
    set farthest -1
    foreach sink $clock_sinks {
        lassign $sink - x y
        set near 1e9
        foreach origin $origins {
            lassign $origin ox oy
            set near [expr {min($near, abs($x - $ox) + abs($y - $oy))}]
        }
        if {$near > $farthest} {
            set farthest $near
            set seed [list $x $y]
        }
    }
    lappend centres $seed
    set origins $centres
}

for {set round 0} {$round < $tap_cluster_rounds} {incr round} {
    set members [dict create]
    foreach sink $clock_sinks {
        lassign $sink - x y
        set near 1e9
        set index 0
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $near} {
                set near $distance
                set nearest $index
            }
            incr index
        }
        dict lappend members $nearest $sink
    }
    set moved {}
    for {set i 0} {$i < $tap_count} {incr i} {
        set sum_x 0.0
        set sum_y 0.0
        set sum 0
        foreach sink [dict get $members $i] {
            lassign $sink - x y weight
            set sum_x [expr {$sum_x + $weight * $x}]
            set sum_y [expr {$sum_y + $weight * $y}]
            incr sum $weight
        }
        lappend moved [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
    }
    if {$moved eq $centres} break
    set centres $moved
}

# TRUNK
# The root buffer stands at the clk pin. Every leg to a tap gets the same number of
# repeaters, spread evenly along its path (south from the root, then east or west), so that
# the legs differ in wire length alone and a short leg is made up by delay at its tap.
set core [$block getCoreArea]
set root_y [expr {min($root_y, [to_microns [$core yMax]] - 5.0)}]
set root_buffer [insert_buffer -buffer_cell $trunk_buffer -net $root_net -location [list $root_x $root_y] \
    -buffer_name clk_root -net_name clk_trunk]

set longest 0.0
foreach centre $centres {
    lassign [clear_of_macros {*}$centre] x y
    set longest [expr {max($longest, abs($x - $root_x) + abs($y - $root_y))}]
}
set repeaters [expr {max(0, int(ceil($longest / $trunk_step)) - 1)}]

set tap_buffers {}
set tap_gates {}
for {set i 0} {$i < $tap_count} {incr i} {
    lassign [clear_of_macros {*}[lindex $centres $i]] tap_x tap_y
    set registers {}
    set gates {}
    set behind_gates 0
    set macro_pins 0
    foreach sink [dict get $members $i] {
        lassign $sink pin x y weight gated
        if {$gated} {
            lappend gates [list $pin $x $y]
            incr behind_gates $weight
        } else {
            lappend registers $pin
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { incr macro_pins }
        }
    }

    set tap [insert_buffer -buffer_cell $trunk_buffer -load_pins $registers -location [list $tap_x $tap_y] \
        -buffer_name clk_tap_$i -net_name clk_tap_$i]
    lappend tap_buffers $tap
    set loads [get_pins -of_objects $tap -filter "direction == input"]

    # Clock gates hang on the tap's input, beside the tap buffer, so that the gate's delay and
    # the tree behind it stand in for the tap buffer and its tree. Where too many gates for
    # the fanout limit share a tap, they hang on gate buffers of their own.
    set gate_pins [lmap gate $gates { lindex $gate 0 }]
    if {[llength $gates] < $clock_cluster_size} {
        lappend loads {*}$gate_pins
    }
    for {set first 0} {[llength $gates] >= $clock_cluster_size && $first < [llength $gates]} {incr first $clock_cluster_size} {
        set group [lrange $gates $first [expr {$first + $clock_cluster_size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach gate $group {
            set sum_x [expr {$sum_x + [lindex $gate 1]}]
            set sum_y [expr {$sum_y + [lindex $gate 2]}]
        }
        set location [clear_of_macros [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set gate_tap [insert_buffer -buffer_cell $trunk_buffer -load_pins [lmap gate $group { lindex $gate 0 }] \
            -location $location -buffer_name clk_gate_tap_$i -net_name clk_gate_tap_$i]
        lappend loads {*}[get_pins -of_objects $gate_tap -filter "direction == input"]
    }
    lappend tap_gates $gate_pins

    set length [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
    set drop [expr {abs($tap_y - $root_y)}]
    for {set k $repeaters} {$k >= 1} {incr k -1} {
        set along [expr {$length * $k / ($repeaters + 1)}]
        if {$along <= $drop} {
            set point [list $root_x [expr {$root_y - $along}]]
        } else {
            set point [list [expr {$root_x + ($tap_x > $root_x ? 1 : -1) * ($along - $drop)}] $tap_y]
        }
        set repeater [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [clear_of_macros {*}$point] \
            -buffer_name clk_trunk_$i -net_name clk_trunk_$i]
        set loads [get_pins -of_objects $repeater -filter "direction == input"]
    }

    puts [format "CLOCK tap %d at (%.0f, %.0f) um: %d flops, %d SRAM clock pins, %d clock gates with %d flops, leg %.0f um, %d repeaters" \
        $i $tap_x $tap_y [expr {[llength $registers] - $macro_pins}] $macro_pins [llength $gates] $behind_gates $length $repeaters]
}
detailed_placement

# LEAF TREES
# The tree builder gets the tap nets and the nets behind the clock gates, and leaves the trunk
# as it stands. A gated net that is not listed would get no tree at all.
set tree_nets {}
foreach tap $tap_buffers {
    lappend tree_nets [get_full_name [output_net $tap]]
}
foreach sink $clock_sinks {
    foreach net [clock_outputs [lindex $sink 0]] { lappend tree_nets [get_full_name $net] }
}
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew

# A clock of few registers can be left without a tree, which sign-off rejects. Every clock
# port must drive a buffer of the tree, never its sinks directly.
foreach port {clk cfg_clk} {
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
    }
    if {$sinks} {
        puts "CLOCK $port drives $sinks sinks without a tree, buffering it"
        insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${port}_root -net_name ${port}_tree
    }
}
set_propagated_clock [all_clocks]

# BALANCE ON GLOBAL ROUTES
# Placement estimates read the routed tree about 0.2 ns late, and up to 0.36 ns late on
# some branches, so taps, gates and SRAM pins balanced on them came apart after routing
# (0.85 ns of skew at sign-off). The balance is judged on a global route of the design,
# which later edits update incrementally. The global-route stage routes afresh.
foreach {layers share} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route
estimate_parasitics -global_routing

# GATED BRANCHES
# A gated branch carries the gate's own delay and a tree over registers that spread further
# than a tap's, so it comes later than the taps. Each gate moves up the trunk, one buffer at
# a time, while its branch is late against the latest tap and the net there stays within the
# fanout limit.
set tap_sinks [lmap tap $tap_buffers { sinks_below [output_net $tap] }]
set tap_latest [tcl::mathfunc::max {*}[lmap registers $tap_sinks { median_latency $registers }]]
set gate_sinks {}
foreach pin [concat {*}$tap_gates] {
    set registers [sinks_below [clock_outputs $pin]]
    set lifted 0
    while {[median_latency $registers] > $tap_latest} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} break
        set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
        set upstream [get_nets -of_objects $input]
        set stage [expr {[clock_latency $pin] - [clock_latency $input]}]
        if {[median_latency $registers] - $tap_latest < $stage / 2} break
        if {[get_full_name $upstream] eq [get_full_name $root_net]} break
        if {[llength [clock_loads $upstream]] >= $clock_cluster_size} break
        move_to_net $pin $upstream
        incr lifted
    }
    lappend gate_sinks $registers
    puts [format "CLOCK gate %s: %d registers at %.3f ns, moved up %d buffers" [get_full_name [$pin instance]] \
        [llength $registers] [median_latency $registers] $lifted]
}

# BRANCH BALANCE
# Every tap and every gated branch is brought to the latest median among them by delay
# buffers right in front of its tap buffer or gate, so that a delay holds back one branch
# alone and drives a short net.
set branches {}
foreach tap $tap_buffers registers $tap_sinks {
    lappend branches [list [get_pins -of_objects $tap -filter "direction == input"] $registers [get_full_name $tap]]
}
foreach pin [concat {*}$tap_gates] registers $gate_sinks {
    lappend branches [list $pin $registers [get_full_name [$pin instance]]]
}
set target [tcl::mathfunc::max {*}[lmap branch $branches { median_latency [lindex $branch 1] }]]
foreach branch $branches {
    lassign $branch pin registers name
    set before [median_latency $registers]
    set added [delay_to [list $pin] $registers $target]
    puts [format "CLOCK branch %s: median latency %.3f ns, %.3f ns after %d delay buffers" $name $before [median_latency $registers] $added]
}

# SRAM CLOCK PINS
# The read path leaves 6.25 - 0.21 - 5.67 = 0.37 ns for the wire and the capture flop's
# setup, and at the tree stage it was the thinnest class (+0.05 ns). Each SRAM clock pin
# moves up its branch to the first buffer that is early enough, within the fanout limit,
# and takes delay buffers from there until it leads the registers' median by the set lead.
set registers {}
set macro_pins {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macro_pins $pin
    } else {
        lappend registers $pin
    }
}
set macro_target [expr {[median_latency $registers] - $macro_clock_lead}]
foreach pin $macro_pins {
    set lifted 0
    while {[clock_latency $pin] > $macro_target} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
        if {![llength $input]} break
        set upstream [get_nets -of_objects $input]
        if {[get_full_name $upstream] eq [get_full_name $root_net]} break
        if {[llength [clock_loads $upstream]] >= $clock_cluster_size} break
        move_to_net $pin $upstream
        incr lifted
    }
    set added [delay_to [list $pin] [list $pin] $macro_target]
    puts [format "CLOCK %s %.3f ns against a target of %.3f ns, moved up %d buffers, %d delay buffers" \
        [get_full_name $pin] [clock_latency $pin] $macro_target $lifted $added]
}
detailed_placement

# TREE LEVELS
set frontier [list $root_net]
set level 0
set tree_cells 0
while {[llength $frontier]} {
    set next {}
    set cells {}
    set masters [dict create]
    set registers {}
    foreach net $frontier {
        foreach pin [clock_loads $net] {
            set outputs [clock_outputs $pin]
            if {![llength $outputs]} {
                lappend registers [clock_latency $pin]
                continue
            }
            lappend cells [clock_latency $pin]
            dict incr masters [get_property [$pin instance] ref_name]
            lappend next {*}$outputs
        }
    }
    if {[llength $cells]} {
        incr level
        incr tree_cells [llength $cells]
        puts [format "CLOCK level %2d: %4d cells, input latency %.3f to %.3f ns (%s)" $level [llength $cells] \
            [tcl::mathfunc::min {*}$cells] [tcl::mathfunc::max {*}$cells] [join [dict keys $masters] " "]]
    }
    if {[llength $registers]} {
        puts [format "CLOCK level %2d: %4d sinks, latency %.3f to %.3f ns" $level [llength $registers] \
            [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    }
    set frontier $next
}
puts "CLOCK clk tree of $tree_cells cells in $level levels"
report_latency "tree built"

# PORT BUDGETS AGAINST THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CONSTANT NETS
split_constant_trees
global_connect
detailed_placement

# TIMING REPAIR
# Every port that switches gets a buffer of its own, the outputs that come straight from
# flops included.
buffer_ports
# A later repair once hung a reset synchronizer straight on cfg_rst_n beside its buffer, so
# the nets between the input ports and their buffers are kept as they are.
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_macro_hold -placement
report_latency "after repair"

global_connect
check_placement -verbose
check_supply_pins

# REPORTS
check_constraints $reports/08_constraints.txt
report_design_area > $reports/08_area.txt
report_clock_skew > $reports/08_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/08_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/08_hold.txt
report_corner_slacks $reports/08_slack.txt

save_stage
