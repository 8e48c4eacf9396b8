# Repair on extracted wires

# repair setup, hold and limits on extracted wires, rerouting each round
repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# mend what the rounds left
set left [finish_route]
puts "route: the router's finish leaves $left markers"
