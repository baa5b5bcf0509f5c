# ECO steps that need laypnr's own commands. Only the ECO stages read this file, so that a change here
# leaves the earlier layout stages as they are.

# Repair on the extracted wires of a routed design, in rounds that route and extract again and are
# undone where they lose. The fillers must be out, since new and larger cells need room.
proc repair_on_routes {rules setup_margin hold_margin bottom_layer top_layer {route_options {}}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [concat [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] $route_options]
}
