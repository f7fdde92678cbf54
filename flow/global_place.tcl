source [file join [file dirname [info script]] setup.tcl]
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $place_density
global_connect
check_supply_pins

save_stage
