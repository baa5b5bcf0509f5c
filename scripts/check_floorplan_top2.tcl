# Floorplan and scan check of the placed two-lane top, on its floorplan and placement DEFs and on the
# lane's, whose cells count in utilization and whose chains the top's chains 1 to 12 pass through
source flow/settings.tcl
source $::env(LEVEL_SETTINGS)
source scripts/floorplan_levels.tcl
read_kit_lefs $::env(LANE_LEF)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Lane: its cells at the floorplan and its chains as placed
fresh_design $::env(LANE_FLOORPLAN_DEF)
set lane_cells [scan_counted_area]
fresh_design $::env(LANE_PLACED_DEF)
set lane_chain_lengths {}
set index 0
foreach entry [trace_chains 6 $scan_chain_limit [lrepeat 6 clk]] {
  dict set lane_chain_lengths "scan_in\[$index\]" [lindex $entry 0]
  incr index
}

# Outline and utilization of the whole block, from the top's floorplan with the synthesized cells
set block [fresh_design $::env(FLOORPLAN_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict aspect [expr {abs($aspect - $die_aspect) <= 0.005 * $die_aspect}] \
  [format "die %.3f x %.3f um, height over width %.4f (target %.2f)" [microns [$die dx]] [microns [$die dy]] $aspect $die_aspect]
set srams 0.0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $lane_block} {
    incr copies
  } elseif {[$master isBlock]} {
    set srams [expr {$srams + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {([scan_counted_area] + $srams + $copies * $lane_cells) / $core_area}]
verdict utilization [expr {abs($utilization - $core_utilization) <= 0.01}] \
  [format "cells of both levels, flops as scan flops, and SRAMs %.1f%% of the core (target %.0f%%, %d lane copies)" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] $copies]

# Everything else on the placed design
set block [fresh_design $::env(PLACED_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [vt_share] fast cells
verdict vt_share [expr {$fast <= 0.28 * $cells}] [format "SLVT cells of the top %d of %d (%.1f%%, at most 28%%)" $fast $cells [expr {100.0 * $fast / $cells}]]

# SRAMs: all 17, upright or mirrored and fixed, clear of the die edges
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in $macro_masters ? $inst : [continue]} }]
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $lane_block ? $inst : [continue]} }]]
verdict macro_count [expr {[llength $srams] == 17}] "[llength $srams] SRAMs"
set clearance [expr {round(($core_margin + $macro_edge_clearance) * $dbu)}]
set turned {}
set nearest 1e12
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend turned "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
  set nearest [expr {min($nearest, [$box xMin] - [$die xMin], [$box yMin] - [$die yMin],
                         [$die xMax] - [$box xMax], [$die yMax] - [$box yMax])}]
}
verdict macro_orientation [expr {[llength $turned] == 0}] "[llength $turned] SRAMs turned or not fixed [lrange $turned 0 2]"
verdict macro_clearance [expr {$nearest >= $clearance}] \
  [format "nearest SRAM %.3f um from a die edge (at least %.3f)" [microns $nearest] [microns $clearance]]

# Lanes: two copies, lane 0 upright and lane 1 mirrored, fixed, side by side with their pin edges
# facing across the channel, above the key SRAMs
set lane_problems {}
if {[llength $lanes] != 2} {
  lappend lane_problems "[llength $lanes] copies"
} else {
  lassign $lanes lane0 lane1
  set box0 [$lane0 getBBox]
  set box1 [$lane1 getBBox]
  if {[$lane0 getOrient] ne "R0" || [$lane1 getOrient] ne "MY"} {
    lappend lane_problems "orientations [$lane0 getOrient] and [$lane1 getOrient]"
  }
  foreach lane $lanes {
    if {[$lane getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend lane_problems "[$lane getName] [$lane getPlacementStatus]"
    }
  }
  if {[$box0 yMin] != [$box1 yMin]} {
    lappend lane_problems "rows apart by [microns [expr {[$box1 yMin] - [$box0 yMin]}]] um"
  }
  set channel [microns [expr {[$box1 xMin] - [$box0 xMax]}]]
  if {$channel < $lane_channel} {
    lappend lane_problems [format "channel %.3f um, at least %.3f" $channel $lane_channel]
  }
  foreach inst $srams {
    if {[regexp {(^|[./])key[01]([./]|$)} [$inst getName]] && [$box0 yMin] - [[$inst getBBox] yMax] < round($lane_key_clearance * $dbu)} {
      lappend lane_problems "[$inst getName] within $lane_key_clearance um below the lanes"
    }
  }
}
verdict lanes [expr {![llength $lane_problems]}] \
  [format "lane channel %s um %s" [expr {[info exists channel] ? [format %.3f $channel] : "-"}] $lane_problems]

# Keep-outs: SRAM halos and lane halos free of cells and rows
set zones {}
foreach inst $srams {
  lappend zones [list [$inst getBBox] [expr {round($macro_halo * $dbu)}]]
}
foreach inst $lanes {
  lappend zones [list [$inst getBBox] [expr {round($lane_halo * $dbu)}]]
}
proc in_zone {box} {
  foreach zone $::zones {
    lassign $zone around halo
    if {[$box xMax] > [$around xMin] - $halo && [$box xMin] < [$around xMax] + $halo &&
        [$box yMax] > [$around yMin] - $halo && [$box yMin] < [$around yMax] + $halo} {
      return 1
    }
  }
  return 0
}
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [in_zone [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
set rows_in_zone 0
foreach row [$block getRows] {
  incr rows_in_zone [in_zone [$row getBBox]]
}
verdict keep_outs [expr {[llength $intruders] == 0 && $rows_in_zone == 0}] \
  "[llength $intruders] cells and $rows_in_zone rows within the halo of an SRAM or a lane [lrange $intruders 0 2]"

# Pin sides and layers, as in release 1.0
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [die_side [$bterm getBBox] $die]
  if {[string match fe_* $name]} {
    set want west
  } elseif {[string match sched_* $name]} {
    set want east
  } elseif {$name in {core_clk core_rst_n}} {
    set want north
    if {[$die xMax] - [[$bterm getBBox] xMax] > round($clock_corner * $dbu)} {
      set side "north, away from the east corner"
    }
  } else {
    set want south
  }
  if {$side ne $want} {
    lappend misplaced "$name ($side)"
  }
  set layers [expr {$want in {west east} ? $side_pin_layers : $end_pin_layers}]
  if {[bterm_layer $bterm] ni $layers} {
    lappend wrong_layer "$name ([bterm_layer $bterm])"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins off their layers [lrange $wrong_layer 0 4]"

# Routing layers: signals and the grid on M1 to M7
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
verdict routing_layers [expr {$top_signal eq "M7" && $top_clock eq "M7"}] "signals $signal_layers, clocks $clock_layers"
set supply_level [top_supply_level]
verdict grid_layers [expr {$supply_level <= 7}] "supply shapes up to routing level $supply_level (M7 is 7)"
# Where the settings hold layers over the lanes for the grid, a routing blockage must cover each lane
if {[info exists lane_blocked_layers]} {
  set open_lanes {}
  foreach inst $lanes {
    set box [$inst getBBox]
    set covered 0
    foreach obstruction [$block getObstructions] {
      set area [$obstruction getBBox]
      if {[[$area getTechLayer] getName] in $lane_blocked_layers && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]
          && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_lanes [$inst getName]
    }
  }
  verdict lane_layers [expr {[llength $lanes] && ![llength $open_lanes]}] \
    "[llength $open_lanes] lanes without a blockage on $lane_blocked_layers [lrange $open_lanes 0 1]"
} else {
  puts "INFO no layer is held over the lanes by the settings"
}

# Scan chains: chain 0 on reg_clk and chains 13 to 31 through the top's flops on core_clk; chains 1 to 12
# through one lane chain each, with any of the top's flops behind it
set clocks [list reg_clk]
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  lappend clocks core_clk
}
set chains [trace_chains $scan_chains $scan_chain_limit $clocks $lane_chain_lengths]
set lengths {}
set broken {}
set chained 0
set chain 0
foreach entry $chains {
  lassign $entry length ended strangers last crossed
  lappend lengths $length
  set through_lane [expr {$chain in $lane_chains}]
  if {!$ended || $length > $scan_chain_limit || $strangers || [llength $crossed] != $through_lane} {
    lappend broken "$chain (length $length, ends at scan_out $ended, $strangers flops off [lindex $clocks $chain], lanes $crossed)"
  }
  if {$last ne "" && [regexp {(^|\.)meta(\\?\[\d+\\?\])?\$} [$last getName]]} {
    lappend broken "$chain (ends on [$last getName])"
  }
  # A lane chain counts only the top's flops behind its lane
  set own $length
  foreach pass $crossed {
    set pin [lindex [split $pass :] end]
    if {[dict exists $lane_chain_lengths $pin]} {
      incr own -[dict get $lane_chain_lengths $pin]
    }
  }
  incr chained $own
  incr chain
}
verdict scan_chains [expr {[llength $broken] == 0}] "$scan_chains chains, lengths $lengths, at most $scan_chain_limit [lrange $broken 0 3]"
set scan_flops [scan_flop_count]
verdict scan_coverage [expr {$chained == $scan_flops}] "$chained of the top's $scan_flops scan flops on a chain"
set enable_fanout [tree_fanout [[$block findBTerm scan_en] getNet]]
verdict scan_enable_tree [expr {$enable_fanout <= $max_fanout}] "widest net of the scan_en tree drives $enable_fanout loads (at most $max_fanout)"

puts "$passed passed, $failed failed"
puts "CHECK floorplan-top2 [expr {$failed ? "FAIL" : "PASS"}] $failed 0"
exit [expr {$failed > 0}]
