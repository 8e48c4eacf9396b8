# Hold repair on extracted wires

# hold alone, with limits left as routed, rerouting each round
repair_routed_timing -rounds 2 -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# mend what the rounds left
set left [finish_route]
puts "eco: the router's finish leaves $left markers"
