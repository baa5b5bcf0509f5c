# Layout steps that need laypnr's own commands or options. The OpenROAD scripts in flow/ call these
# procs, so that another layout tool needs only its own version of this file.

# The tree builder spends skew on data paths unless a bound holds it.
proc tree_options {max_skew} {
  list -max_skew $max_skew
}

# An ECO's repairs leave standing cells where they are, and pad no end that already meets the margin.
proc eco_repair_options {side} {
  if {$side eq "hold"} {
    return {-hold_missed_only -skip_cell_moves}
  }
  return {-skip_cell_moves}
}

# Extraction of the routed wires, handed straight to the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Rings of wire that the router leaves are opened. Returns the wiring faults that remain.
proc close_routes {} {
  if {[check_wiring] > 0} {
    finish_route
  }
  check_wiring
}

proc fully_routed {} {
  design_is_routed
}
