source [file join [file dirname [info script]] setup.tcl]
read_constraints
set block [ord::get_db_block]
lassign [lmap value [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] { to_microns $value }] die_width die_height

proc ports {pattern} {
    lmap port [get_ports $pattern] { get_name $port }
}

proc keep_apart {box halo} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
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

# WEST EDGE
# Samples enter between the two sample-buffer banks, with the input logic.
set west_middle [expr {($south_west_top + $north_west_bottom) / 2.0}]
set west_reach [expr {($north_west_bottom - $south_west_top) / 4.0}]
set_io_pin_constraint -pin_names [concat [ports smp_valid] [ports smp_ready] [ports smp_i*] [ports smp_q*]] \
    -region left:[format %.2f [expr {$west_middle - $west_reach}]]-[format %.2f [expr {$west_middle + $west_reach}]]

# EAST EDGE
# Soft symbols leave between the two history banks, which face each other across the output logic.
set_io_pin_constraint -pin_names [concat [ports sym_valid] [ports sym_ready] [ports sym_dwell] [ports sym_beam*] [ports sym_i*] [ports sym_q*]] \
    -region right:$history_top-$north_east_bottom

# NORTH EDGE
# From west to east: dwell sideband, test and scan, clock and reset in the centre,
# configuration clock and reset, register port.
set west_span [expr {$north_centre - $north_west_right}]
set east_span [expr {$north_east_left - $north_centre}]
proc north {from to} { return "top:[format %.2f $from]-[format %.2f $to]" }

set_io_pin_constraint -pin_names [concat [ports dwl_start] [ports dwl_beam*]] -group -order \
    -region [north $north_west_right [expr {$north_west_right + 0.3 * $west_span}]]
set_io_pin_constraint -pin_names [concat [ports test_mode] [ports scan_en] [ports scan_in*] [ports scan_out*]] \
    -region [north [expr {$north_west_right + 0.4 * $west_span}] [expr {$north_centre - 20}]]
set_io_pin_constraint -pin_names [concat [ports cfg_clk] [ports cfg_rst_n]] \
    -region [north [expr {$north_centre + 20}] [expr {$north_centre + 0.3 * $east_span}]]
set_io_pin_constraint -pin_names [concat [ports reg_req] [ports reg_ack] [ports reg_we] [ports reg_addr*] [ports reg_wdata*] [ports reg_rdata*]] \
    -region [north [expr {$north_centre + 0.4 * $east_span}] $north_east_left]

place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$north_centre - 5}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$north_centre + 5}] $die_height] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing

save_stage
