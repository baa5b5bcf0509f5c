# Clock reports of the two-lane top: the one-level block's, and the clock over both levels, where each
# lane's registers are reached through its clock pin and its own tree as its timing model gives it
source flow/clock_report.tcl

# Clock tree delay inside the lane at one corner and clock-pin slew, from the min and max clock tree
# path arcs of its timing model, as {min max} in ps
proc lane_tree_delay {corner slew} {
  set stream [open $::lane_views/${::lane_block}_$corner.lib]
  set text [read $stream]
  close $stream
  set delays {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $text]
    set template_at [string first "lu_table_template(" $text]
    if {$at < 0 || ![regexp {cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} [string range $text $at end] -> template values]} {
      error "lane view at $corner has no $side clock tree path"
    }
    set template_at [string first "lu_table_template($template)" $text]
    if {$template_at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $template_at end] -> index]} {
      error "lane view at $corner has no table template $template"
    }
    set slews [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set low [lindex $slews [expr {$i - 1}]]
        set share [expr {max(0.0, ($slew - $low) / ([lindex $slews $i] - $low))}]
        set delay [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend delays $delay
  }
  return $delays
}

# Registers in one copy of the lane, from its netlist
proc lane_register_count {} {
  set stream [open $::lane_views/$::lane_block.v]
  set count [llength [regexp -all -inline -line {^\s*(?:SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+\s} [read $stream]]]
  close $stream
  return $count
}

# Clock pins of the lanes and the SRAMs
proc block_clock_pins {kind} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {($kind eq "lane") == ([$master getName] eq $::lane_block)} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    }
  }
  return $pins
}

# Clock over both levels at every corner: the top's registers, the SRAM clock pins and the lanes'
# registers, with the spread and the mean over the registers of both levels
proc report_two_levels {file} {
  set report [open $file w]
  set lane_registers [lane_register_count]
  puts $report [format "%-6s %-22s %9s %9s %9s %9s" corner sinks count "min ps" "mean ps" "max ps"]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set top [dict values [register_latencies core_clk $corner]]
    set all_min [tcl::mathfunc::min {*}$top]
    set all_max [tcl::mathfunc::max {*}$top]
    set sum [tcl::mathop::+ {*}$top]
    set count [llength $top]
    puts $report [format "%-6s %-22s %9d %9.1f %9.1f %9.1f" $corner "top registers" $count $all_min [mean $top] $all_max]

    set srams [lmap pin [block_clock_pins sram] { pin_latency $pin core_clk $corner }]
    if {[llength $srams]} {
      set all_min [expr {min($all_min, [tcl::mathfunc::min {*}$srams])}]
      set all_max [expr {max($all_max, [tcl::mathfunc::max {*}$srams])}]
      puts $report [format "%-6s %-22s %9d %9.1f %9.1f %9.1f" $corner "SRAM clock pins" [llength $srams] \
        [tcl::mathfunc::min {*}$srams] [mean $srams] [tcl::mathfunc::max {*}$srams]]
    }

    foreach pin [block_clock_pins lane] {
      set arrival [pin_latency $pin core_clk $corner]
      lassign [lane_tree_delay $corner $::lane_clock_slew] early late
      set lane_mean [expr {$arrival + ($early + $late) / 2}]
      set all_min [expr {min($all_min, $arrival + $early)}]
      set all_max [expr {max($all_max, $arrival + $late)}]
      set sum [expr {$sum + $lane_registers * $lane_mean}]
      incr count $lane_registers
      puts $report [format "%-6s %-22s %9d %9.1f %9.1f %9.1f   clock pin at %.1f ps" $corner \
        "[get_full_name [$pin instance]]" $lane_registers [expr {$arrival + $early}] $lane_mean [expr {$arrival + $late}] $arrival]
    }
    set mean [expr {$sum / $count}]
    puts $report [format "%-6s %-22s %9d %9.1f %9.1f %9.1f   spread %.1f ps, from the mean -%.1f +%.1f ps" $corner \
      "both levels" $count $all_min $mean $all_max [expr {$all_max - $all_min}] [expr {$mean - $all_min}] [expr {$all_max - $mean}]]
  }
  close $report
}
