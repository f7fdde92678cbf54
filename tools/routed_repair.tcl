# ROUTED REPAIR
# Each round repairs setup, hold and limits on extracted wires, routes the changed nets
# again and undoes a round that loses.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $eco_rules] \
    -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
