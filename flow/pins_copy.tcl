source [file join [file dirname [info script]] setup.tcl]
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PINS OF THE LAYOUT THAT THIS ONE REPLACES
# A drop-in keeps every signal pin's layer, shape and place, so the pins are read from the
# PINS section of that layout's DEF rather than placed anew. Supply pins come from the grid.
set channel [open $pin_source_def]
set text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text - source_units]} {
    error "no units in $pin_source_def"
}
if {$source_units != [$block getDefUnits]} {
    error "$pin_source_def has $source_units units a micron, the design [$block getDefUnits]"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text - section]} {
    error "no PINS section in $pin_source_def"
}

# The pins fit only the die they were placed on.
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text - source_x0 source_y0 source_x1 source_y1]} {
    error "no DIEAREA in $pin_source_def"
}
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $source_x0 $source_y0 $source_x1 $source_y1]} {
    error "die ([$die xMin] [$die yMin]) ([$die xMax] [$die yMax]) is not that of $pin_source_def ($source_x0 $source_y0) ($source_x1 $source_y1)"
}

set placed 0
foreach {- entry} [regexp -all -inline {\n\s+- ([^;]*;)} $section] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    set pattern {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$}
    if {![regexp $pattern $entry - name layer x0 y0 x1 y1 status x y]} {
        error "pin entry not read: [string trim $entry]"
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
        error "pin $name of $pin_source_def is no port of the design"
    }
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $pin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]    ;# DEF writes FIRM as FIXED
    incr placed
}

# Every signal port must have found its pin.
set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    if {![llength [$bterm getBPins]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
    error "ports without a pin in $pin_source_def: $missing"
}
puts "PINS $placed signal pins as in $pin_source_def"

save_stage
