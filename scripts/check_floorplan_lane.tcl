# Floorplan and scan check of the placed lane ime_aes_lane, on its floorplan and placement DEFs
source $::env(LEVEL_SETTINGS)
source scripts/floorplan_levels.tcl
read_kit_lefs
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline and utilization, from the floorplan with the synthesized cells
set block [fresh_design $::env(FLOORPLAN_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict aspect [expr {abs($aspect - $die_aspect) <= 0.005 * $die_aspect}] \
  [format "die %.3f x %.3f um, height over width %.4f (target %.2f)" [microns [$die dx]] [microns [$die dy]] $aspect $die_aspect]

# Both copies sit on the top's macro grid, one of them mirrored, so the die must be a whole number of
# grid steps in each direction to keep their rows and tracks on the top's.
set steps_x [expr {[microns [$die dx]] / $x_grid}]
set steps_y [expr {[microns [$die dy]] / $y_grid}]
verdict die_grid [expr {abs($steps_x - round($steps_x)) < 1e-6 && abs($steps_y - round($steps_y)) < 1e-6}] \
  [format "die %.3f grid steps of %.3f um wide and %.3f of %.3f um tall" $steps_x $x_grid $steps_y $y_grid]

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {[scan_counted_area] / $core_area}]
verdict utilization [expr {abs($utilization - $core_utilization) <= 0.005}] \
  [format "cells, flops as scan flops, %.1f%% of the core (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# Everything else on the placed design
set block [fresh_design $::env(PLACED_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]

lassign [vt_share] fast cells
verdict vt_share [expr {$fast <= 0.28 * $cells}] [format "SLVT cells %d of %d (%.1f%%, at most 28%%)" $fast $cells [expr {100.0 * $fast / $cells}]]

# Keep-outs: the lane has no macro, and every cell stands inside the core, clear of the edge where
# the top's wires reach the pins
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
verdict keep_outs [expr {![llength $outside] && ![llength $macros]}] \
  "[llength $outside] cells outside the core [lrange $outside 0 2], [llength $macros] macros"

# Pins: signals and scan on the east edge, on their layers; supply pins on M6
set misplaced {}
set wrong_layer {}
set supply {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr supply [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set side [die_side [$bterm getBBox] $die]
  if {$side ne "east"} {
    lappend misplaced "$name ($side)"
  }
  if {[bterm_layer $bterm] ni $pin_layers} {
    lappend wrong_layer "$name ([bterm_layer $bterm])"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off the east edge [lrange $misplaced 0 4]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins off $pin_layers [lrange $wrong_layer 0 4]"
verdict supply_pins [expr {[dict size $supply] == 1 && [dict exists $supply M6]}] "supply pin shapes by layer: $supply"

# Routing layers: signals, clocks and the grid stay on M1 to M6, since M7 over the lane is the top's
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set top_clock [[$tech findLayer [lindex [split $clock_layers -] end]] getRoutingLevel]
verdict routing_layers [expr {$top_signal <= 6 && $top_clock <= 6}] "signals $signal_layers, clocks $clock_layers"
set supply_level [top_supply_level]
verdict grid_layers [expr {$supply_level <= 6}] "supply shapes up to routing level $supply_level (M6 is 6)"

# Scan chains, all on the lane's clk
set chains [trace_chains $scan_chains $scan_chain_limit [lrepeat $scan_chains clk]]
set lengths {}
set broken {}
set chained 0
set chain 0
foreach entry $chains {
  lassign $entry length ended strangers last
  lappend lengths $length
  incr chained $length
  if {!$ended || $length > $scan_chain_limit || $strangers} {
    lappend broken "$chain (length $length, ends at scan_out $ended, $strangers flops off clk)"
  }
  incr chain
}
verdict scan_chains [expr {[llength $broken] == 0}] "$scan_chains chains, lengths $lengths, at most $scan_chain_limit [lrange $broken 0 3]"
set scan_flops [scan_flop_count]
verdict scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"
set enable_fanout [tree_fanout [[$block findBTerm scan_en] getNet]]
verdict scan_enable_tree [expr {$enable_fanout <= $max_fanout}] "widest net of the scan_en tree drives $enable_fanout loads (at most $max_fanout)"

puts "$passed passed, $failed failed"
puts "CHECK floorplan-lane [expr {$failed ? "FAIL" : "PASS"}] $failed 0"
exit [expr {$failed > 0}]
