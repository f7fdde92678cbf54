source [file join [file dirname [info script]] setup.tcl]
read_constraints
set block [ord::get_db_block]
lassign [lmap value [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] { to_microns $value }] die_width die_height

proc keep_apart {box halo} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}

# ORDER OF AN EARLIER LAYOUT
# Each edge keeps the pin order of the layout in pin_order_def, read from its PINS section:
# west and east from south to north, north from west to east.
set channel [open $pin_order_def]
set text [read $channel]
close $channel
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text - source_x0 source_y0 source_x1 source_y1]} {
    error "no DIEAREA in $pin_order_def"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text - section]} {
    error "no PINS section in $pin_order_def"
}
set order [dict create west {} east {} north {} south {}]
foreach {- entry} [regexp -all -inline {\n\s+- ([^;]*;)} $section] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {^(\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry - name x y]} {
        error "pin entry not read: [string trim $entry]"
    }
    set name [string map {\\ {}} $name]
    set reach [dict create west [expr {$x - $source_x0}] east [expr {$source_x1 - $x}] \
        south [expr {$y - $source_y0}] north [expr {$source_y1 - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
    dict lappend order $side [list $name [expr {$side in {north south} ? $x : $y}]]
}
foreach side [dict keys $order] {
    dict set order $side [lmap pin [lsort -index 1 -integer [dict get $order $side]] { lindex $pin 0 }]
}
if {[llength [dict get $order south]]} {
    error "$pin_order_def has pins on the south edge: [dict get $order south]"
}

# Pins of one edge that match a pattern, in that edge's order.
proc ordered {side pattern} {
    set pins {}
    foreach name [dict get $::order $side] {
        if {[string match $pattern $name]} { lappend pins $name }
    }
    if {![llength $pins]} { error "no pin $pattern on the $side edge of $::pin_order_def" }
    return $pins
}

# Every port of the design must have its place in the order.
set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    if {[$bterm getName] ni $listed} { error "port [$bterm getName] has no pin in $pin_order_def" }
}

# SPANS FROM THE MACROS
# Pins keep clear of the macros and their halos, so that every pin has open rows in front of it.
set sample_banks [macros_under u_smp 2]
set history_banks [macros_under u_hist 2]
lassign [keep_apart [macro_box [lindex $sample_banks 0]] $macro_halo] - north_west_bottom north_west_right
lassign [keep_apart [macro_box [lindex $sample_banks 1]] $macro_halo] - - - south_west_top
lassign [keep_apart [macro_box [lindex $history_banks 0]] $macro_halo] north_east_left north_east_bottom
lassign [keep_apart [macro_box [lindex $history_banks 1]] $macro_halo] - - - history_top
set north_centre [expr {$die_width / 2.0}]

# WEST AND EAST EDGES
# Samples enter between the two sample-buffer banks and soft symbols leave between the two
# history banks. The placer takes each group in the given order from south to north.
set west_middle [expr {($south_west_top + $north_west_bottom) / 2.0}]
set west_reach [expr {($north_west_bottom - $south_west_top) / 4.0}]
set_io_pin_constraint -pin_names [ordered west smp_*] -group -order \
    -region left:[format %.2f [expr {$west_middle - $west_reach}]]-[format %.2f [expr {$west_middle + $west_reach}]]
set_io_pin_constraint -pin_names [ordered east sym_*] -group -order -region right:$history_top-$north_east_bottom

# NORTH EDGE
# From west to east: dwell sideband, test and scan, clock and reset in the centre,
# configuration clock and reset, register port.
set west_span [expr {$north_centre - $north_west_right}]
set east_span [expr {$north_east_left - $north_centre}]
proc north {from to} { return "top:[format %.2f $from]-[format %.2f $to]" }

set_io_pin_constraint -pin_names [ordered north dwl_*] -group -order \
    -region [north $north_west_right [expr {$north_west_right + 0.3 * $west_span}]]
set_io_pin_constraint -pin_names [concat [ordered north scan_*] [ordered north test_mode]] -group -order \
    -region [north [expr {$north_west_right + 0.4 * $west_span}] [expr {$north_centre - 20}]]
set_io_pin_constraint -pin_names [ordered north cfg_*] -group -order \
    -region [north [expr {$north_centre + 20}] [expr {$north_centre + 0.3 * $east_span}]]
set_io_pin_constraint -pin_names [ordered north reg_*] -group -order \
    -region [north [expr {$north_centre + 0.4 * $east_span}] $north_east_left]

place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$north_centre - 5}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$north_centre + 5}] $die_height] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing

# ORDER KEPT
# The placer's result is read back edge by edge and must give the same order.
foreach side {west east north} {
    set placed {}
    foreach name [dict get $order $side] {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend placed [list $name [expr {$side eq "north" ? [$box xMin] : [$box yMin]}]]
    }
    set placed [lmap pin [lsort -index 1 -integer $placed] { lindex $pin 0 }]
    if {$placed ne [dict get $order $side]} {
        error "pin order on the $side edge differs from $pin_order_def: $placed"
    }
}
puts "PINS order of $pin_order_def kept on the west, east and north edges"

save_stage
