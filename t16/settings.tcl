source [file join [file dirname [info script]] .. lp settings.tcl]

# FLOORPLAN
# Core outline, 3:2 wide east-west. make t16-size gave it for 52% utilization (standard cells
# with scan flops, the spare clusters and ties, and macros, over the core) at the first full
# synthesis of the copy at NTAPS = 16.
set core_width 1712.64
set core_height 1141.56

# Release 3.0 carries 59 clusters on release 1.0's core of 1,626.72 x 1,084.86 um, of 17 cells
# and 212.28 um2 each.
set spare_cluster_density 33.43       ;# per mm2 of core
set spare_cluster_area 212.28

# CLOCK TREE
# The SRAM read path closes at 6.944 ns without an early SRAM clock, so the clock pins are
# balanced with the registers and the skew window stays whole.
set macro_clock_lead 0.0

# The placer puts some registers of the tap register's gated words and of the updater in the
# capture channel, across two tap banks from the rest of their group, and the tree behind one
# such gate came 0.9 ns after the other branches. Their channel registers get a gate of their
# own, and a gated group wider than the stack with its halos (864 um) is split once more.
set clock_gate_split_span 1000.0

# PINS
# Release 1.0's pins give the order on each edge.
set pin_order_def flow/release_1_0_pins.def

# TIMING REPAIR
# The last repair stage picks the port budgets' reference register from its own extraction.
# Picked before it, the reference stood 0.165 ns late at the fast corner, and the sample
# port's hold read 0.18 ns in the stage against 0.011 ns at sign-off.
set max_rc_reference_extracted 1
