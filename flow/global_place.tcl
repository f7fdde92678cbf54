source [file join [file dirname [info script]] setup.tcl]
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# READ CAPTURE
# Every flop that a DOUT pin drives goes into the rows just past the pin-side halo, as close under
# its pin as a free site allows, and stays FIRM through placement. The read data arrives late in
# the cycle, so the wire to the capture flop must stay short and carry no buffer.
set block [ord::get_db_block]
lassign [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax]] { to_microns $value }] core_left core_bottom core_right
set dbu [$block getDefUnits]
set site [find_site $site_name]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]

set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [to_microns [$box xMin]] [to_microns [$box xMax]] [$row getOrient]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend blocked [lmap value [list [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] [[$blockage getBBox] xMax] [[$blockage getBBox] yMax]] { to_microns $value }]
}
set taken [dict create]

# A free, legal spot for a cell of this width in the row at y, or nothing
proc capture_spot {x y width} {
    global row_spans blocked taken dbu
    set key [expr {round($y * $dbu)}]
    if {![dict exists $row_spans $key]} { return {} }
    set orient {}
    foreach span [dict get $row_spans $key] {
        lassign $span left right row_orient
        if {$x >= $left - 0.001 && $x + $width <= $right + 0.001} { set orient $row_orient }
    }
    if {$orient eq ""} { return {} }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 - 0.001 && $bx0 < $x + $width - 0.001 && $y < $by1 - 0.001 && $by0 < $y + 0.001} { return {} }
    }
    if {[dict exists $taken $key]} {
        foreach interval [dict get $taken $key] {
            lassign $interval left right
            if {$x < $right - 0.001 && $left < $x + $width - 0.001} { return {} }
        }
    }
    return $orient
}

# Spots in the first eight rows past the halo, nearest to the pin first
set capture_candidates {}
for {set row 0} {$row < 8} {incr row} {
    for {set offset -200} {$offset <= 200} {incr offset} {
        lappend capture_candidates [list [expr {abs($offset) * $site_width + $row * $row_height}] $row $offset]
    }
}
set capture_candidates [lsort -real -index 0 $capture_candidates]

set tap_banks [macros_under u_bank 3]
foreach inst [all_macros] {
    set edge [pin_edge $inst]
    set halo [expr {$inst in [lrange $tap_banks 0 1] ? $pin_side_halo : $macro_halo}]
    lassign [macro_box $inst] x0 y0 x1 y1
    if {$edge eq "south"} {
        set first_row [expr {$core_bottom + floor(($y0 - $halo - $core_bottom) / $row_height) * $row_height - $row_height}]
        set row_step [expr {-$row_height}]
    } else {
        set first_row [expr {$core_bottom + ceil(($y1 + $halo - $core_bottom) / $row_height) * $row_height}]
        set row_step $row_height
    }

    set pins {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        lappend pins [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
    }
    foreach entry [lsort -real -index 0 $pins] {
        lassign $entry pin_x iterm
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$flop eq $inst || ![$load isInputSignal]} continue
            set width [to_microns [[$flop getMaster] getWidth]]
            set centre [expr {$core_left + round(($pin_x - $width / 2 - $core_left) / $site_width) * $site_width}]
            foreach candidate $capture_candidates {
                lassign $candidate - row offset
                set x [expr {$centre + $offset * $site_width}]
                set y [expr {$first_row + $row * $row_step}]
                set orient [capture_spot $x $y $width]
                if {$orient eq ""} continue
                $flop setOrient $orient
                $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $flop setPlacementStatus FIRM
                dict lappend taken [expr {round($y * $dbu)}] [list $x [expr {$x + $width}]]
                break
            }
        }
    }
}

global_placement -timing_driven -density $place_density
global_connect
check_supply_pins

save_stage
