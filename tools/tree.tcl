# Clock-tree steps of the two-lane top that need laypnr's own commands. Only the top's clock-tree and ECO
# stages read this file, so that a change here leaves the lane and the earlier stages as they are.

# Nets that the routers keep to a range of layers, as far as they can; ways into pins may leave it
proc keep_nets_to_layers {names layers} {
  if {[llength $names]} {
    set_net_routing -layers $layers [get_nets $names]
  }
}

# The tree as the other levels build it. Repairs from here on also close the ends within reach where the
# worst one stays missed, which the design keeps for the route and ECO stages. laypnr can also copy clock
# gates (-clone_clock_gates), which halved the top's spread, but eqcheck then paired 2,717 registers with
# nothing and gave no answer in 30 minutes, so the copies are not made.
proc tree_options {max_skew} {
  set_opt_config -close_reachable 1
  list -max_skew $max_skew
}

# Options of detailed_route that route these nets first and have them give way last. Left to take their
# turn, the top's clock nets were moved aside by the ECO's routes, one trunk net from 186 to 281 um.
proc first_route_options {names} {
  list -first_nets $names
}
