# Clock tree and timing reports of the stages after the tree

# Latency of a clock pin at one corner, midway between early and late, in ps, or empty where the
# clock does not reach the pin with a rising edge
proc pin_latency {pin clock corner} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Latencies of the register clock pins of a clock. Clock gates and macros are no sinks of the tree and
# are left out, as the port budgets leave them out.
proc register_latencies {clock corner} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set latency [pin_latency $pin $clock $corner]
    if {$latency ne ""} {
      dict set found [get_full_name $pin] $latency
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Clock pins of the registers that start or end a path at a port
proc port_registers {} {
  set pins {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path_end endpoint]
    set clock_pin [get_pins -quiet [get_full_name [$end instance]]/CLK]
    if {[llength $clock_pin]} {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  # Every register that launches to an output, not only the start of each output's worst path
  foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      dict set pins [get_full_name $start] 1
    }
  }
  return [dict keys $pins]
}

proc report_clock_tree {file} {
  set report [open $file w]
  set port_pins [port_registers]
  puts $report [format "%-9s %-6s %9s %9s %9s %9s %9s %9s %9s" clock corner registers "min ps" "mean ps" "max ps" \
    "spread" "port regs" "port off"]
  foreach clock {core_clk reg_clk} {
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      set latencies [register_latencies $clock $corner]
      set values [dict values $latencies]
      if {![llength $values]} continue
      set mean [mean $values]
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      set port_count 0
      set port_offset 0.0
      foreach pin $port_pins {
        if {[dict exists $latencies $pin]} {
          incr port_count
          set port_offset [expr {max($port_offset, abs([dict get $latencies $pin] - $mean))}]
        }
      }
      puts $report [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9d %9.1f" $clock $corner [llength $values] \
        $least $mean $most [expr {$most - $least}] $port_count $port_offset]
    }
  }
  puts $report ""
  with_output_to_variable text {report_clock_skew -digits 1}
  puts $report $text
  with_output_to_variable text {report_clock_latency -digits 1}
  puts $report $text
  close $report
}

proc report_stage_timing {file} {
  set report [open $file w]
  foreach side {max min} {
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      puts $report [format "%-4s %-3s worst %8.1f ps  total %10.1f ps" $corner $side \
        [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
  }
  puts $report ""
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts $report $text
  with_output_to_variable text {report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1}
  puts $report $text
  with_output_to_variable text {report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1}
  puts $report $text
  close $report
}

# Registers of the given clock pins that the tree clocks later than target + aim move one level up the
# tree, past their leaf buffer, where the clock at that buffer's input is no earlier than target - aim
# and the buffer that drives it stands within reach um of the register. A heavily loaded leaf can hold
# 60 ps, and a register moved past it would then be as early as it was late, and a register far from
# its new driver gets a slow clock edge. A leaf that a clock gate drives stays, since moving past the
# gate would change the function. Returns the moves, one line each.
proc move_late_sinks {pins latencies target aim reach} {
  set block [ord::get_db_block]
  set moved {}
  foreach pin $pins {
    if {![dict exists $latencies $pin] || [dict get $latencies $pin] <= $target + $aim} continue
    set inst [$block findInst [get_full_name [[get_pins $pin] instance]]]
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    set above [pin_latency [get_pins [$driver getName]/A] core_clk SS]
    if {$above eq "" || $above < $target - $aim} continue
    set branch [[$driver findITerm A] getNet]
    set parent [lindex [lmap iterm [$branch getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$parent eq ""} continue
    lassign [$parent getLocation] parent_x parent_y
    lassign [$inst getLocation] x y
    if {abs($x - $parent_x) + abs($y - $parent_y) > $reach * [$block getDbUnitsPerMicron]} continue
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    lappend moved [format "%s %.1f ps" [$inst getName] [expr {[dict get $latencies $pin] - $target}]]
  }
  return $moved
}

# Leaf buffers whose registers the tree clocks later than target + aim on average move one level up the
# tree: the leaf's input joins the net above its parent buffer, where that saves no more than brings the
# registers to target - aim. The leaf keeps driving its own registers, so their clock edges stay sharp.
# A parent that is a clock gate stays, since moving past the gate would change the function. Returns the
# moves, one line each.
proc move_late_leaves {latencies target aim} {
  set block [ord::get_db_block]
  set by_leaf {}
  foreach {pin latency} $latencies {
    set inst [$block findInst [get_full_name [[get_pins $pin] instance]]]
    set leaf [lindex [lmap iterm [[[$inst findITerm CLK] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }] 0]
    if {$leaf ne "" && [regexp {^(BUF|HB)} [[$leaf getMaster] getName]]} {
      dict lappend by_leaf [$leaf getName] $latency
    }
  }
  set moved {}
  dict for {name values} $by_leaf {
    set late [mean $values]
    if {$late <= $target + $aim} continue
    set leaf [$block findInst $name]
    set branch [[$leaf findITerm A] getNet]
    set parent [lindex [lmap iterm [$branch getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$parent eq "" || ![regexp {^(BUF|HB)} [[$parent getMaster] getName]]} continue
    set saved [expr {[pin_latency [get_pins $name/A] core_clk SS] - [pin_latency [get_pins [$parent getName]/A] core_clk SS]}]
    if {$late - $saved < $target - $aim} continue
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [[$parent findITerm A] getNet]
    lappend moved [format "%s %.1f ps, %d registers" $name [expr {$late - $target}] [llength $values]]
  }
  return $moved
}
