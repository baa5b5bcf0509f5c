# Clock tree through every level in one mode at one corner: insertion delay and skew over the registers
# and SRAM clock pins of all levels, port registers against the mean arrival, and the slew at every pin
# of the tree
set check_name levels-clock-tree
source scripts/levels.tcl
source flow/clock_report.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)

read_corner_libraries $corner
read_levels
read_level_parasitics
lassign [unannotated_drivers] missing partial

# Constraints, with the clock-path slew limits that they set recorded on the way
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_slew_limits $word
        break
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
need_file $sdc "constraints"
set ::clock_tree_built 1
# The constraints may read the mode and corner under the names that sign-off gives them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
read_sdc $sdc
set_propagated_clock [all_clocks]

# The OCV derates are taken off the clock paths, because skew and insertion delay are properties of the
# tree itself
set_timing_derate -early -clock 1.0
set_timing_derate -late -clock 1.0
set scene [[lindex [sta::scenes] 0] name]

# Limits
# Insertion delay and skew come from the hand-off sheet. The port-register bound and the clock-pin slew
# bound at the typical corner are those of the sign-off timing check for ASAP7: 5% of the period, or
# 30 ps where that is more, and 60 ps.
set insertion_limit 380.0
set skew_limit 60.0
set port_share 0.05
set port_floor 30.0
set typical_slew_limit 60.0
set clock_slew_limit [expr {[llength $clock_slew_limits] ? [tcl::mathfunc::min {*}$clock_slew_limits] : ""}]
set blocks [lmap block [level_blocks] { lindex $block 0 }]

proc level_of {name} {
  foreach instance $::blocks {
    if {[inside $name $instance]} {
      return $instance
    }
  }
  return top
}

# Sinks of each clock: flops and SRAMs of every level. A clock gate's clock pin belongs to the tree.
set failures {}
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
  set sinks($clock) {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master]} continue
    lappend sinks($clock) $pin
    set flop([get_full_name $pin]) [expr {$master ni $macro_masters}]
  }
}

say [format "%-5s %-2s %-8s %-24s %6s %8s %8s %8s %8s" mode "" clock level sinks "min ps" "mean ps" "max ps" spread]
set port_pins [port_registers]
set worst_insertion 0.0
set worst_skew 0.0
foreach clock $clocks {
  set flop_latency {}
  set latencies {}
  set by_level {}
  set least_pin ""
  set most_pin ""
  foreach pin $sinks($clock) {
    set name [get_full_name $pin]
    set latency [pin_latency $pin $clock $scene]
    if {$latency eq ""} continue
    lappend latencies $latency
    dict lappend by_level [level_of $name] $latency
    if {$least_pin eq "" || $latency < $least} {
      set least $latency
      set least_pin $name
    }
    if {$most_pin eq "" || $latency > $most} {
      set most $latency
      set most_pin $name
    }
    if {$flop($name)} {
      dict set flop_latency $name $latency
    }
  }
  if {![llength $latencies]} {
    say "$mode $corner $clock: no sink reached by a rising edge"
    lappend failures "$clock unreached"
    continue
  }
  foreach level [lsort [dict keys $by_level]] {
    set values [dict get $by_level $level]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    say [format "%-5s %-2s %-8s %-24s %6d %8.1f %8.1f %8.1f %8.1f" $mode $corner $clock $level [llength $values] $low \
      [mean $values] $high [expr {$high - $low}]]
  }
  set skew [expr {$most - $least}]
  say [format "%-5s %-2s %-8s %-24s %6d %8.1f %8.1f %8.1f %8.1f" $mode $corner $clock "all levels" [llength $latencies] \
    $least [mean $latencies] $most $skew]
  say "$mode $corner $clock: earliest sink $least_pin, latest $most_pin"
  if {$corner eq "SS" && $most > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps at %s" $clock $most $most_pin]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps" $clock $skew]
  }
  set worst_insertion [expr {max($worst_insertion, $most)}]
  set worst_skew [expr {max($worst_skew, $skew)}]

  # Registers on port paths against the mean arrival of the flops of every level
  set flop_values [dict values $flop_latency]
  set center [mean $flop_values]
  set period [get_property [get_clocks $clock] period]
  set port_bound [expr {max($port_share * $period, $port_floor)}]
  set port_count 0
  set port_offset 0.0
  set port_worst ""
  foreach pin $port_pins {
    if {[dict exists $flop_latency $pin]} {
      incr port_count
      set offset [expr {abs([dict get $flop_latency $pin] - $center)}]
      if {$offset > $port_offset} {
        set port_offset $offset
        set port_worst $pin
      }
    }
  }
  say [format "%-5s %-2s %-8s %d port registers, farthest %.1f ps from the mean %.1f ps (bound %.1f) %s" $mode $corner $clock \
    $port_count $port_offset $center $port_bound $port_worst]
  if {$port_offset > $port_bound} {
    lappend failures [format "%s port register %s %.1f ps off the mean" $clock $port_worst $port_offset]
  }
}

# Slew at every pin of the tree in every level: buffers, gates and muxes, and the clock pins of flops
# and SRAMs
set tree_pins [get_pins -hierarchical * -filter "is_clock == 1 && is_hierarchical == 0"]
set worst_slew 0.0
set worst_slew_pin none
set worst_sink_slew 0.0
set worst_sink_pin none
set over_limit {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  set name [get_full_name $pin]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {[info exists flop($name)] && $slew > $worst_sink_slew} {
    set worst_sink_slew $slew
    set worst_sink_pin $name
  }
  if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
    lappend over_limit [format "%s %.1f" $name $slew]
  }
}
say [format "%-5s %-2s %d pins in the tree, worst slew %.1f ps at %s, at a sink %.1f ps at %s" $mode $corner \
  [llength $tree_pins] $worst_slew $worst_slew_pin $worst_sink_slew $worst_sink_pin]
if {[llength $tree_pins] == 0} {
  lappend failures "no pin of a clock tree"
}
if {$clock_slew_limit eq ""} {
  say "$mode $corner: the constraints set no slew limit on clock paths"
} else {
  say [format "%-5s %-2s clock-path slew limit of the constraints %.1f ps: %d pins over" $mode $corner $clock_slew_limit [llength $over_limit]]
  if {[llength $over_limit]} {
    lappend failures "[llength $over_limit] tree pins over the clock-path slew limit: [lrange $over_limit 0 4]"
  }
}
if {$corner eq "TT" && $worst_sink_slew > $typical_slew_limit} {
  lappend failures [format "clock pin slew %.1f ps at %s" $worst_sink_slew $worst_sink_pin]
}

# Parasitics must cover every driven net of every level
if {[llength $missing] || [llength $partial]} {
  lappend failures "[llength $missing] driven nets without parasitics and [llength $partial] partly annotated [lrange [concat $missing $partial] 0 4]"
}

foreach failure $failures {
  say "over: $failure"
}
set passed [expr {![llength $failures]}]
say [format "CHECK levels-clock-tree-$mode-$corner %s %.1f/%.1f/%.1f %.0f/%.0f/%s" [expr {$passed ? "PASS" : "FAIL"}] \
  $worst_insertion $worst_skew $worst_slew $insertion_limit $skew_limit \
  [expr {$clock_slew_limit eq "" ? "-" : [format %.0f $clock_slew_limit]}]]
close $report
exit [expr {!$passed}]
