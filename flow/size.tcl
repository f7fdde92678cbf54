source [file join [file dirname [info script]] setup.tcl]
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set target_utilization 0.52
set aspect_ratio 1.5

proc area_of {master} {
    expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}
}

# CELL AREA
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[dict exists $scan_map [$master getName]]} {
        set twin [$db findMaster [dict get $scan_map [$master getName]]]
        set scan_area [expr {$scan_area + [area_of $twin] - [area_of $master]}]
        incr flops
    }
}

# OUTLINE
set site [find_site $site_name]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]
set spare_area 0.0
set clusters 0
proc outline {area} {
    set width [expr {ceil(sqrt($area * $::aspect_ratio) / $::site_width) * $::site_width}]
    set height [expr {round($width / $::aspect_ratio / $::row_height) * $::row_height}]
    list $width $height
}
lassign [outline [expr {($cell_area + $scan_area + $macro_area) / $target_utilization}]] width height

# SPARE CLUSTERS
# A release with spare clusters counts them at the density of its settings, which depends on
# the outline, so the outline is found again until the count stays.
if {[info exists spare_cluster_density]} {
    for {set round 0} {$round < 10} {incr round} {
        set clusters [expr {int(ceil($spare_cluster_density * $width * $height / 1e6))}]
        set spare_area [expr {$clusters * $spare_cluster_area}]
        lassign [outline [expr {($cell_area + $scan_area + $macro_area + $spare_area) / $target_utilization}]] next_width next_height
        if {$next_width == $width && $next_height == $height} break
        lassign [list $next_width $next_height] width height
    }
}

puts "CELLS cells [format %.0f $cell_area] um2, scan flops $flops adding [format %.0f $scan_area] um2, macros [format %.0f $macro_area] um2, $clusters spare clusters [format %.0f $spare_area] um2"
puts "CORE"
puts "set core_width [format %.2f $width]"
puts "set core_height [format %.2f $height]"
puts "utilization [format %.2f [expr {100 * ($cell_area + $scan_area + $macro_area + $spare_area) / ($width * $height)}]]%"
