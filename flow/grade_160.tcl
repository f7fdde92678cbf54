# CLOCK STRUCTURE
set trunk_buffer sg13g2_buf_16         ;# root, repeaters and taps
set tap_count 7
set tap_cluster_rounds 30
set trunk_step 500.0                   ;# longest trunk wire between two buffers, microns
set tap_delay_buffer sg13g2_buf_4
set tap_delay_step 0.08                  ;# a delay buffer goes in while the gap is over half of this
set tap_delay_stages 10
set clock_max_skew 0                   ;# no skew on purpose, and timing repair keeps the tree
set clock_buffer_distance 320.0         ;# fewer levels behind the clock gates, whose registers spread up to 800 um

# TIMING REPAIR
# The error unit's squarer is placed on both sides of the odd history SRAM, and its paths
# cross the macro up to six times (-2.8 ns with ideal clocks). Setup repair at placement
# buffers and sizes those wires, so that the tree is built on a design that meets timing.
set place_setup_margin 0.0
# At 6.25 ns the router's extraction reads the worst paths about 0.1 ns better than the
# sign-off's maximum RC, so the repairs before routing aim higher than release 1.0's.
set setup_margin 0.15
set route_setup_margin 0.4
set macro_clock_lead 0.2              ;# SRAM clock pins ahead of the registers' median
set clock_cluster_diameter 100.0     ;# fewer leaf levels under the spread gated registers

# REPAIR AT THE SIGN-OFF'S RC CORNERS
# Sign-off scales every net's capacitance by these factors at the slow and fast corners. On
# the nominal extraction the ECO stage read the updater's overflow path 0.2 ns better than
# sign-off did, so a last stage repairs on the scaled parasitics.
set rc_max_scale 1.12
set rc_min_scale 0.88
set max_rc_setup_margin 0.05
set max_rc_rounds 3

# PINS
set pin_source_def flow/release_1_0_pins.def    ;# release 1.0, whose pins the grade keeps
