# Every check stops its stage with an error, so that make fails on it. A spare flop has its
# clock pin on a tie cell, which the timer lists as unclocked; only such pins are let through.
proc tied_low {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return 0 }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} { return 1 }
    }
    return 0
}

proc check_constraints {report} {
    check_setup -verbose > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    set kept {}
    set header {}
    set pins {}
    foreach line [concat [split $text "\n"] [list {}]] {
        if {[string match " *" $line]} {
            set pin [string trim $line]
            if {![string match "*unclocked register/latch pins*" $header] || ![tied_low $pin]} { lappend pins $line }
            continue
        }
        if {$header ne "" && ([llength $pins] || ![string match "*unclocked register/latch pins*" $header])} {
            lappend kept $header {*}$pins
        }
        set header $line
        set pins {}
    }
    set text [string trim [join $kept "\n"]]
    if {$text ne ""} {
        puts $text
        error "timing constraints are incomplete, see $report"
    }
}

# Macros lie inside the core, on the manufacturing grid, fixed, and apart from each other.
proc check_macro_placement {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set macros [all_macros]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "illegal macro placement"
    }
}

# Every supply pin of every instance is on a supply net of its own kind.
proc check_supply_pins {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        error "[llength $faults] supply pins are not connected"
    }
}

# Worst setup and hold slack, and their sums of negative slack, at each loaded corner.
proc report_corner_slacks {report} {
    set channel [open $report w]
    foreach corner $::timing_corners {
        set line $corner
        foreach {check delay} {setup max hold min} {
            set worst 1e9
            set total 0.0
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_count 1] {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} { set total [expr {$total + $slack}] }
            }
            append line [format " %s %.3f tns %.3f" $check $worst $total]
        }
        puts $channel $line
    }
    close $channel
}
