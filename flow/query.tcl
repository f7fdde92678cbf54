proc all_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Memory macros under one unit, in name order; the count is the architecture's.
proc macros_under {prefix count} {
    set found {}
    foreach inst [all_macros] {
        if {[string match $::macro_master_pattern [[$inst getMaster] getName]] && [string match "$prefix.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "expected $count memory macros under $prefix, found [llength $found]"
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} { string compare [$a getName] [$b getName] }

proc to_microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [to_microns [$master getWidth]] [to_microns [$master getHeight]]
}

proc macro_box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { to_microns $value }
}

# The edge (west, south, east or north) on which a placed macro has its signal pins.
proc pin_edge {inst} {
    lassign [macro_box $inst] x0 y0 x1 y1
    set votes [dict create west 0 south 0 east 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set gaps [dict create \
            west [expr {[to_microns [$box xMin]] - $x0}] \
            south [expr {[to_microns [$box yMin]] - $y0}] \
            east [expr {$x1 - [to_microns [$box xMax]]}] \
            north [expr {$y1 - [to_microns [$box yMax]]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
        dict incr votes $nearest
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}

# The y range in microns that every shape of one supply pin of a placed macro covers.
# A strap inside it crosses all of them.
proc supply_pin_span {inst pin} {
    set mterm [[$inst getMaster] findMTerm $pin]
    if {$mterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set low -1e9
    set high 1e9
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set low [expr {max($low, [to_microns [$box yMin]])}]
            set high [expr {min($high, [to_microns [$box yMax]])}]
        }
    }
    if {$low >= $high} { error "the shapes of $pin on [$inst getName] share no span" }
    lassign [macro_box $inst] - bottom - top
    if {[$inst getOrient] in {MX R180}} {
        return [list [expr {$top - $high}] [expr {$top - $low}]]
    }
    list [expr {$bottom + $low}] [expr {$bottom + $high}]
}

proc add_blockage {box soft} {
    set block [ord::get_db_block]
    lassign [lmap value $box { expr {round($value * [$block getDefUnits])} }] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} { $blockage setSoft }
}

# Strips narrower than the routing channel limit between two boxes that face each other.
proc gaps_between {box other} {
    lassign $box ax0 ay0 ax1 ay1
    lassign $other bx0 by0 bx1 by1
    set gaps {}
    set width [expr {$bx0 - $ax1}]
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$width > 0 && $width < $::routing_channel_limit && $high > $low} {
        lappend gaps [list $ax1 $low $bx0 $high]
    }
    set height [expr {$by0 - $ay1}]
    set low [expr {max($ax0, $bx0)}]
    set high [expr {min($ax1, $bx1)}]
    if {$height > 0 && $height < $::routing_channel_limit && $high > $low} {
        lappend gaps [list $low $ay1 $high $by0]
    }
    return $gaps
}

proc gaps_to_edge {box core} {
    lassign $box x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    set limit $::routing_channel_limit
    set gaps {}
    if {$x0 - $cx0 > 0 && $x0 - $cx0 < $limit} { lappend gaps [list $cx0 $y0 $x0 $y1] }
    if {$cx1 - $x1 > 0 && $cx1 - $x1 < $limit} { lappend gaps [list $x1 $y0 $cx1 $y1] }
    if {$y0 - $cy0 > 0 && $y0 - $cy0 < $limit} { lappend gaps [list $x0 $cy0 $x1 $y0] }
    if {$cy1 - $y1 > 0 && $cy1 - $y1 < $limit} { lappend gaps [list $x0 $y1 $x1 $cy1] }
    return $gaps
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} { return $site }
    }
    error "no site $name in the libraries"
}

