source [file join [file dirname [info script]] setup.tcl]
read_constraints
set block [ord::get_db_block]

# OUTLINE
set site [find_site $site_name]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]
initialize_floorplan -site $site_name \
    -rows [expr {round($core_height / $row_height)}] \
    -sites [expr {round($core_width / $site_width)}] \
    -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]

# The cells' pins lie on a 0.48 um grid across and 0.42 um along the rows, which the
# kit's own track plan misses, so Metal1 to Metal5 get tracks on that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# MACROS
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]

# Macro corners go onto the site and row grid, rounded away from their neighbours.
proc snap {value step origin direction} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$origin + $steps * $step}
}

proc place_bank {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set sample_banks [macros_under u_smp 2]
set tap_banks [macros_under u_bank 3]
set history_banks [macros_under u_hist 2]
lassign [macro_size [lindex $sample_banks 0]] narrow_width bank_height
lassign [macro_size [lindex $tap_banks 0]] wide_width

# Sample buffer in the west corners, pins towards the input logic between them.
set west_x $core_left
set north_y [snap [expr {$core_top - $bank_height}] $row_height $core_bottom down]
place_bank [lindex $sample_banks 0] $west_x $north_y R0
place_bank [lindex $sample_banks 1] $west_x $core_bottom MX

# Tap-bank stack in the south centre, clear of the south-west bank and its halo.
# Banks 0 and 1 face each other across the capture channel, bank 2 faces north.
set stack_x [expr {max($core_left + ($core_width - $wide_width) / 2.0, $core_left + $narrow_width + 2 * $macro_halo)}]
set stack_x [snap $stack_x $site_width $core_left up]
set bank1_y [snap [expr {$core_bottom + $bank_height + $bank_channel}] $row_height $core_bottom up]
set bank2_y [snap [expr {$bank1_y + $bank_height + 2 * $macro_halo}] $row_height $core_bottom up]
place_bank [lindex $tap_banks 0] $stack_x $core_bottom MX
place_bank [lindex $tap_banks 1] $stack_x $bank1_y R0
place_bank [lindex $tap_banks 2] $stack_x $bank2_y MX
set stack_top [lindex [macro_box [lindex $tap_banks 2]] 3]

# History buffer on the east edge, the two banks facing each other across the output logic.
set east_x [snap [expr {$core_right - $narrow_width}] $site_width $core_left down]
# Bank 1 stands clear of tap bank 2's halo and the four rows of its capture flops, which run
# under the east end of bank 1.
set history1_y [snap [expr {$stack_top + 2 * $macro_halo + 4 * $row_height}] $row_height $core_bottom up]
place_bank [lindex $history_banks 0] $east_x $north_y R0
place_bank [lindex $history_banks 1] $east_x $history1_y MX

# HALOS
# Every macro edge keeps 40 um free of cells, but the pin edges of tap banks 0 and 1,
# which keep 10 um so that the capture flops sit close to DOUT.
set channel_banks [lrange $tap_banks 0 1]
set halo_boxes {}
foreach inst [all_macros] {
    set halo [dict create west $macro_halo south $macro_halo east $macro_halo north $macro_halo]
    if {$inst in $channel_banks} {
        dict set halo [pin_edge $inst] $pin_side_halo
    }
    lassign [macro_box $inst] x0 y0 x1 y1
    set box [list [expr {max($x0 - [dict get $halo west], $core_left)}] \
                  [expr {max($y0 - [dict get $halo south], $core_bottom)}] \
                  [expr {min($x1 + [dict get $halo east], $core_right)}] \
                  [expr {min($y1 + [dict get $halo north], $core_top)}]]
    lappend halo_boxes $box
    add_blockage $box 0
}

# Gaps narrower than the limit between halos, or between a halo and the core edge,
# carry only routing, so the placer is kept out of them.
set core_box [list $core_left $core_bottom $core_right $core_top]
foreach box $halo_boxes {
    foreach other $halo_boxes {
        if {$box ne $other} {
            foreach gap [gaps_between $box $other] { add_blockage $gap 1 }
        }
    }
    foreach gap [gaps_to_edge $box $core_box] { add_blockage $gap 1 }
}

# Rows stop at the narrowest halo, so that no rail touches a macro. The blockages keep the rest.
cut_rows -halo_width_x $pin_side_halo -halo_width_y $pin_side_halo
check_macro_placement
save_stage
