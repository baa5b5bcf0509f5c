# Procedures of the floorplan and scan checks of the two levels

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

proc read_kit_lefs {args} {
  global lef_dir macro_masters
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  foreach lef $args {
    read_lef $lef
  }
}

proc fresh_design {def} {
  if {[[ord::get_db] getChip] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $def
  ord::get_db_block
}

# Standard-cell area of the design in um2, flops as their scan twins; taps, end caps, fill, decap
# cells, macros and blocks are not counted
proc scan_counted_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {[regexp {^(DFF|ASYNC_DFF)\w*_ASAP7_75t_(\w+)$} $name -> kind flavour]} {
      set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {$area / [[ord::get_db_tech] getDbUnitsPerMicron] ** 2}
}

proc vt_share {} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    incr fast [string match *_ASAP7_75t_SL $master]
  }
  list $fast $cells
}

# Side of the die that a box touches
proc die_side {box die} {
  expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
        [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}
}

proc bterm_layer {bterm} {
  [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

# Highest routing level of the supply shapes
proc top_supply_level {} {
  set top 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL"} {
          set top [expr {max($top, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  return $top
}

# Next links of a scan chain from a net: scan inputs of flops, through buffers and inverters, scan inputs
# of a hardened block, which the chain passes as {block INSTANCE PIN}, and the scan output ports
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend loads [list block $inst $pin]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    } elseif {$pin eq "SI"} {
      lappend loads [list flop $inst ""]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName] ""]
    }
  }
  return $loads
}

# Clock port behind a flop's clock pin, through buffers, inverters and clock gates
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

# Each chain from scan_in[i] to scan_out[i]: {length ended strangers last blocks}. A hardened block on
# the way adds the length that block_chains gives for its own chain, keyed by its pin scan_in[j].
proc trace_chains {count limit clocks {block_chains {}}} {
  set block [ord::get_db_block]
  set seen [dict create]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set want_clock [lindex $clocks $chain]
    set length 0
    set last ""
    set ended 0
    set strangers 0
    set passed {}
    while {$net ne "NULL" && $length <= $limit} {
      set next ""
      foreach load [scan_loads $net] {
        lassign $load kind object pin
        if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
          set ended 1
        } elseif {$kind in {flop block}} {
          set next $load
        }
      }
      if {$next eq ""} break
      lassign $next kind object pin
      if {[dict exists $seen "[$object getId] $pin"]} break
      dict set seen "[$object getId] $pin" 1
      if {$kind eq "block"} {
        set index [string map {scan_in scan_out} $pin]
        incr length [expr {[dict exists $block_chains $pin] ? [dict get $block_chains $pin] : $limit + 1}]
        lappend passed "[$object getName]:$pin"
        set net [[$object findITerm $index] getNet]
        continue
      }
      if {[clock_source $object] ne $want_clock} {
        incr strangers
      }
      incr length
      set last $object
      set net [[$object findITerm QN] getNet]
    }
    lappend chains [list $length $ended $strangers $last $passed]
  }
  return $chains
}

proc scan_flop_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count [string match SDFH* [[$inst getMaster] getName]]
  }
  return $count
}

# Widest net of a buffer tree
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
