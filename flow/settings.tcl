# FLOORPLAN
# Core outline, 3:2 wide east-west. make size gave it for 52% utilization (standard cells
# with scan flops, and macros, over the core) at the first full synthesis, NTAPS = 12.
set core_width 1626.72
set core_height 1084.86
set core_margin_x 10.08                ;# a whole number of sites
set core_margin_y 11.34                ;# a whole number of rows
set site_name CoreSite

# MACROS
set macro_halo 40.0
set pin_side_halo 10.0                ;# tap banks 0 and 1, facing the capture channel
set capture_reach 50.0                ;# from a DOUT pin to its capture flop, beyond the pin-side halo
set bank_channel 130.0                ;# between tap banks 0 and 1, halos included
set routing_channel_limit 60.0        ;# narrower gaps between halos get a soft blockage
set macro_master_pattern RM_IHPSG13_1P_*

# PINS
set pin_layer_horizontal Metal3       ;# east and west edges
set pin_layer_vertical Metal2         ;# north edge
set pin_spacing 2.4                   ;# north edge, between bus bits

# POWER GRID
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.2
set strap_pitch 52.92                 ;# fourteen rows
set supply_pin_layer TopMetal1
set supply_strap_width 4.0
set supply_strap_pitch 75.6
set macro_strap_width 2.2

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10                 ;# percent below the ratio limits
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8              ;# the kit's fanout limit
set clock_cluster_diameter 60.0
set clock_buffer_distance 160.0
set clock_max_skew 0.3                ;# half of the 0.6 ns window, the rest for routing
set macro_clock_buffer sg13g2_buf_2
set macro_clock_step 0.08             ;# about one such buffer at the slow corner
set macro_clock_stages 4

# TIMING REPAIR
set setup_margin 0.05
set route_setup_margin 0.3
set hold_margin 0.05
set macro_hold_margin 0.1             ;# SRAM inputs
set macro_hold_cell sg13g2_dlygate4sd1_1
# The router extracts nominal wires, while sign-off times the slow corner at maximum RC (1.12
# times the capacitance) and reads the worst paths about 0.2 ns worse. Detailed routing read
# the broadcast nets of the tap update up to 0.55 ns worse than global routing.
set eco_setup_margin 0.45
set eco_hold_margin 0.03

# SCAN
set scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains {clk {0 1 2 3 4 5 6 7} cfg_clk {8}}
set scan_enable_port scan_en

# CHECKS
set utilization_band {0.50 0.62}      ;# placed cells and macros over the core
set centre_pin_reach 30.0             ;# clk and rst_n from the middle of the north edge
