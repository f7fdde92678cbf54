source [file join [file dirname [info script]] setup.tcl]
read_constraints

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps, which are the block's supply pins, by via stacks.
# The Metal5 straps run east-west under them and carry the macros' supply across the core.
# Each Metal5 strap is centred between two rails, because one over a rail blocks every via
# stack of that rail. Half the pitch is a whole number of rows, so both nets stay centred.
set row_height [to_microns [[find_site $site_name] getHeight]]
set strap_offset [expr {$row_height * (round($strap_pitch / 4 / $row_height) + 0.5)}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [format %.3f $strap_offset]
add_pdn_stripe -grid core -layer $supply_pin_layer -width $supply_strap_width -pitch $supply_strap_pitch -offset [expr {$supply_strap_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]
# Rails and Metal5 straps run side by side, so this makes no vias. Without it the grid
# builder takes the rails beside the macros for an open channel (PDN-0179).
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $supply_pin_layer]

# MACRO GRIDS
# The macros' VDD! pins reach only the lowest 38.8 um of their height (the pin edge), and
# VDDARRAY! the rest, so no global pitch is sure to cross them. Each macro gets its own Metal5
# straps, placed on the spans that its supply pins cover.
proc macro_strap {grid inst net centre} {
    global strap_layer macro_strap_width
    set bottom [lindex [macro_box $inst] 1]
    add_pdn_stripe -grid $grid -layer $strap_layer -width $macro_strap_width -nets $net \
        -offset [format %.3f [expr {round(($centre - $bottom) * 200) / 200.0}]] -pitch 1000 -number_of_straps 1
}

foreach inst [all_macros] {
    set name [$inst getName]
    set grid macro_[string map {. _} $name]
    define_pdn_grid -macro -name $grid -instances [string map {. \\.} $name] -grid_over_boundary -halo 0
    lassign [supply_pin_span $inst VDD!] low high
    set step [expr {($high - $low) / 4}]
    macro_strap $grid $inst VDD [expr {$low + $step}]
    macro_strap $grid $inst VSS [expr {$low + 2 * $step}]
    macro_strap $grid $inst VDD [expr {$low + 3 * $step}]
    lassign [supply_pin_span $inst VDDARRAY!] low high
    set step [expr {($high - $low) / 6}]
    macro_strap $grid $inst VDD [expr {$low + $step}]
    macro_strap $grid $inst VSS [expr {$low + 2 * $step}]
    macro_strap $grid $inst VDD [expr {$low + 3 * $step}]
    macro_strap $grid $inst VSS [expr {$low + 4 * $step}]
    macro_strap $grid $inst VDD [expr {$low + 5 * $step}]
    add_pdn_connect -grid $grid -layers [list Metal4 $strap_layer]
    add_pdn_connect -grid $grid -layers [list $strap_layer $supply_pin_layer]
}

pdngen
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage
