# Floorplan and scan check of a placed iowaite_ime, run by OpenROAD on the floorplan and placement DEFs
source flow/settings.tcl
set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def $::env(PLACED_DEF)

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach vt $extra_vt {
  read_lef $lef_dir/asap7sc7p5t_28_[string map {SLVT SL RVT R} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}

# Outline and utilization, from the floorplan with the synthesized cells
read_def $floorplan_def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict aspect [expr {abs($aspect - $die_aspect) <= 0.005 * $die_aspect}] \
  [format "die %.3f x %.3f um, height over width %.4f (target %.2f)" [microns [$die dx]] [microns [$die dy]] $aspect $die_aspect]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $core_utilization) <= 0.005}] \
  [format "cells and macros %.1f%% of the core (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
odb::dbChip_destroy [[ord::get_db] getChip]

# Everything else on the placed design
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "INFO placed utilization with taps and repair cells %.1f%%" [expr {100 * $used / ([$core dx] * double([$core dy]))}]]
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  incr fast [string match *_ASAP7_75t_SL $master]
}
verdict vt_share [expr {$fast <= 0.28 * $cells}] [format "SLVT cells %d of %d (%.1f%%, at most 28%%)" $fast $cells [expr {100.0 * $fast / $cells}]]

# Macros: all 17, upright or mirrored, clear of the die edges, halos free of cells and rows
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
verdict macro_count [expr {[llength $macros] == 17}] "[llength $macros] macros"

set halo [expr {round($macro_halo * $dbu)}]
set clearance [expr {round(($core_margin + $macro_edge_clearance) * $dbu)}]
set turned {}
set nearest 1e12
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend turned "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
  set nearest [expr {min($nearest, [$box xMin] - [$die xMin], [$box yMin] - [$die yMin],
                         [$die xMax] - [$box xMax], [$die yMax] - [$box yMax])}]
  lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
verdict macro_orientation [expr {[llength $turned] == 0}] "[llength $turned] macros turned or not fixed [lrange $turned 0 2]"
verdict macro_clearance [expr {$nearest >= $clearance}] \
  [format "nearest macro %.3f um from a die edge (at least %.3f)" [microns $nearest] [microns $clearance]]

proc inside_halo {box} {
  foreach zone $::halos {
    lassign $zone x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [inside_halo [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
set rows_in_halo 0
foreach row [$block getRows] {
  incr rows_in_halo [inside_halo [$row getBBox]]
}
verdict macro_halo [expr {[llength $intruders] == 0 && $rows_in_halo == 0}] \
  "[llength $intruders] cells and $rows_in_halo rows within $macro_halo um of a macro [lrange $intruders 0 2]"

# Pin edges: R0 puts the pins on the west side and MY on the east side. The space in front of the pins
# holds no other macro for the width of a channel and lies inside the core.
set pin_channel [expr {round(8.0 * $dbu)}]
set facing_wall {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set front_x0 [$box xMax]
    set front_x1 [expr {[$box xMax] + $pin_channel}]
  } else {
    set front_x0 [expr {[$box xMin] - $pin_channel}]
    set front_x1 [$box xMin]
  }
  set blocked [expr {$front_x0 < [$core xMin] || $front_x1 > [$core xMax]}]
  foreach other $macros {
    set obox [$other getBBox]
    if {[$obox xMax] > $front_x0 && [$obox xMin] < $front_x1 && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
      set blocked 1
    }
  }
  if {$blocked} {
    lappend facing_wall [$inst getName]
  }
}
verdict macro_pin_edge [expr {[llength $facing_wall] == 0}] \
  "[llength $facing_wall] macros whose pins face another macro or the die edge [lrange $facing_wall 0 2]"

# Pairs that share one channel: the west member is mirrored, the east member upright
proc macro_named {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
set unpaired {}
foreach {west east} {ctr_data0 ctr_data1 mac_data0 mac_data1 ctr_tag0 ctr_tag1 mac_tag0 mac_tag1 wb_data0 wb_data1 rob0 rob2 key0 key1} {
  set a [macro_named $west]
  set b [macro_named $east]
  if {$a eq "" || $b eq "" || [$a getOrient] ne "MY" || [$b getOrient] ne "R0" || [[$a getBBox] xMax] >= [[$b getBBox] xMin]} {
    lappend unpaired "$west/$east"
  }
}
verdict macro_pairs [expr {[llength $unpaired] == 0}] "[llength $unpaired] pairs whose pin edges do not face each other $unpaired"

# Bands: caches and their tags in the north half, buffers and keys in the south half
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set astray {}
foreach name {ctr_data0 ctr_data1 ctr_tag0 ctr_tag1 mac_data0 mac_data1 mac_tag0 mac_tag1} {
  set inst [macro_named $name]
  if {$inst eq "" || [[$inst getBBox] yMin] < $middle} {
    lappend astray $name
  }
}
foreach name {wb_data0 wb_data1 wb_mask rob0 rob1 rob2 rob3 key0 key1} {
  set inst [macro_named $name]
  if {$inst eq "" || [[$inst getBBox] yMax] > $middle} {
    lappend astray $name
  }
}
verdict macro_bands [expr {[llength $astray] == 0}] "[llength $astray] macros outside their band $astray"

# Pin sides and layers
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {[string match fe_* $name]} {
    set want west
  } elseif {[string match sched_* $name]} {
    set want east
  } elseif {$name in {core_clk core_rst_n}} {
    set want north
    if {[$die xMax] - [$box xMax] > round($clock_corner * $dbu)} {
      set side "north, away from the east corner"
    }
  } else {
    set want south
  }
  if {$side ne $want} {
    lappend misplaced "$name ($side)"
  }
  set layers [expr {$want in {west east} ? $side_pin_layers : $end_pin_layers}]
  if {[$layer getName] ni $layers} {
    lappend wrong_layer "$name ([$layer getName])"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins off their layers [lrange $wrong_layer 0 4]"

# Routing layers: signals and the grid stay on M1 to M7
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
verdict routing_layers [expr {$top_signal eq "M7" && $top_clock eq "M7"}] "signals $signal_layers, clocks $clock_layers"
set high_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        incr high_shapes
      }
    }
  }
}
verdict grid_layers [expr {$high_shapes == 0}] "$high_shapes supply shapes above M7"

# Scan chains, traced from each scan_in through buffers to scan_out
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
puts "INFO $plain_flops flops without scan (reset synchronizers and flops behind clock gates tied off)"
set chained 0
set lengths {}
set broken {}
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set want_clock [expr {$chain == 0 ? "reg_clk" : "core_clk"}]
  set length 0
  set last ""
  set ended 0
  set strangers 0
  while {$net ne "NULL" && $length <= $scan_chain_limit} {
    set next ""
    foreach load [scan_loads $net] {
      lassign $load kind object
      if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
        set ended 1
      } elseif {$kind eq "flop"} {
        set next $object
      }
    }
    if {$next eq "" || [dict exists $seen [$next getId]]} break
    dict set seen [$next getId] 1
    if {[clock_source $next] ne $want_clock} {
      incr strangers
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  incr chained $length
  if {!$ended || $length > $scan_chain_limit || $strangers} {
    lappend broken "$chain (length $length, ends at scan_out $ended, $strangers flops off $want_clock)"
  }
  if {$last ne "" && [regexp {(^|\.)meta(\\?\[\d+\\?\])?\$} [$last getName]]} {
    lappend broken "$chain (ends on [$last getName])"
  }
}
verdict scan_chains [expr {[llength $broken] == 0}] "$scan_chains chains, lengths $lengths, at most $scan_chain_limit [lrange $broken 0 3]"
verdict scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# scan_en reaches every flop through a buffer tree
proc tree_fanout {net} {
  set widest 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set widest [expr {max($widest, [tree_fanout [$output getNet]])}]
        }
      }
    }
  }
  expr {max($widest, $loads)}
}
set enable_fanout [tree_fanout [[$block findBTerm scan_en] getNet]]
verdict scan_enable_tree [expr {$enable_fanout <= $max_fanout}] "widest net of the scan_en tree drives $enable_fanout loads (at most $max_fanout)"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
