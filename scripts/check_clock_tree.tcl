# Clock insertion delay and skew, port-register spread and clock-pin slew, in every mode at SS, TT and FF
source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/clock_report.tcl
set design $::env(CHECK_DB)

# Results go to the terminal and to a report of their own
set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

set modes {func shift}
set corners {SS TT FF}

# Cell views of each corner with the RVT buffers of the boundary driver, then the SRAMs, whose
# typical view serves every corner
foreach corner $corners {
  set libraries($corner) {}
  foreach vt [concat LVT $extra_vt] {
    foreach family {INVBUF SIMPLE AO OA} {
      lappend libraries($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend libraries($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libraries($corner) [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib.gz] 0]
  foreach library $libraries($corner) {
    read_liberty $library
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
  foreach corner $corners {
    lappend libraries($corner) $lib_dir/$macro.lib
  }
}

if {[file extension $design] eq ".def"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  foreach vt $extra_vt {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {SLVT SL RVT R} $vt]_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  read_def $design
} else {
  read_db $design
}

# Scenes
# The OCV derates are taken off the clock paths, because skew and insertion delay are properties of the
# tree itself. The timing checks apply the derates on their own.
foreach mode $modes {
  read_sdc -mode $mode constraints/iowaite_ime_$mode.sdc
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_timing_derate -early -clock 1.0
  set_timing_derate -late -clock 1.0
}

source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  extract_for_timing $platform_dir/rcx_patterns.rules
}

# Limits
# Insertion delay and skew come from the hand-off sheet. The port-register bound and the clock-pin slew
# bound at the typical corner are those of the sign-off timing check for ASAP7: 5% of the period, or
# 30 ps where that is more, and 60 ps.
set insertion_limit 380.0
set skew_limit 60.0
set port_share 0.05
set port_floor 30.0
set slew_limit 60.0
set slew_corner TT
set block [ord::get_db_block]

# Clock pins of the tree's sinks, by clock
# A sink is a flop or an SRAM. A clock gate's clock pin belongs to the tree, and its latency is no sink's.
foreach clock {core_clk reg_clk} {
  set sinks($clock) {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if {[string match ICG* [$master getName]]} continue
    lappend sinks($clock) $pin
    set flop([get_full_name $pin]) [expr {![$master isBlock]}]
  }
}

# Slew at the clock pins of flops and SRAMs, and at the other clock inputs of the tree (buffers and
# clock gates), by corner. Slew does not depend on the mode, since neither mode's case analysis changes a cell of the
# tree, so the functional scenes serve.
set_mode func
foreach corner $corners {
  foreach clock {core_clk reg_clk} {
    foreach kind {clock tree} {
      set slew($corner,$clock,$kind) {0.0 none}
    }
  }
}
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name $pin]) 1
}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set clock [get_name [lindex $clocks 0]]
  set kind [expr {[info exists clock_pin([get_full_name $pin])] ? "clock" : "tree"}]
  foreach corner $corners {
    with_output_to_variable text [list report_slews -scenes func_$corner -digits 2 $pin]
    foreach value [regexp -all -inline {[\d.]+:[\d.]+} $text] {
      set value [lindex [split $value :] 1]
      if {$value > [lindex $slew($corner,$clock,$kind) 0]} {
        set slew($corner,$clock,$kind) [list $value [get_full_name $pin]]
      }
    }
  }
}

# Insertion delay and skew over all sinks, macros included, and the spread of the flops alone
say [format "%-5s %-2s %-8s %6s %8s %8s %8s %8s %9s %8s %8s %9s %9s" mode "" clock sinks "min ps" "max ps" skew \
  "flop spr" "port regs" "port off" bound "pin slew" "tree slew"]
set failures {}
set notes {}
set worst_insertion 0.0
set worst_skew 0.0
foreach mode $modes {
  set_mode $mode
  set port_pins [port_registers]
  foreach corner $corners {
    set scene ${mode}_$corner
    foreach clock {core_clk reg_clk} {
      set flop_latency {}
      set sink_latency {}
      set least 1e9
      set most -1e9
      foreach pin $sinks($clock) {
        set latency [pin_latency $pin $clock $scene]
        if {$latency eq ""} continue
        lappend sink_latency $latency
        if {$latency < $least} {
          set least $latency
          set least_pin [get_full_name $pin]
        }
        if {$latency > $most} {
          set most $latency
          set most_pin [get_full_name $pin]
        }
        if {$flop([get_full_name $pin])} {
          dict set flop_latency [get_full_name $pin] $latency
        }
      }
      if {![llength $sink_latency]} {
        say "$scene $clock: no sink reached by a rising edge"
        lappend failures "$scene $clock unreached"
        continue
      }
      set skew [expr {$most - $least}]
      set flop_values [dict values $flop_latency]
      set flop_spread [expr {[tcl::mathfunc::max {*}$flop_values] - [tcl::mathfunc::min {*}$flop_values]}]

      # Registers on port paths against the mean arrival of the flops
      set mean [mean $flop_values]
      set period [get_property [get_clocks $clock] period]
      set port_bound [expr {max($port_share * $period, $port_floor)}]
      set port_count 0
      set port_offset 0.0
      set port_worst ""
      foreach pin $port_pins {
        if {[dict exists $flop_latency $pin]} {
          incr port_count
          set offset [expr {abs([dict get $flop_latency $pin] - $mean)}]
          if {$offset > $port_offset} {
            set port_offset $offset
            set port_worst $pin
          }
        }
      }

      lassign $slew($corner,$clock,clock) clock_slew clock_slew_pin
      lassign $slew($corner,$clock,tree) tree_slew tree_slew_pin

      say [format "%-5s %-2s %-8s %6d %8.1f %8.1f %8.1f %8.1f %9d %8.1f %8.1f %9.1f %9.1f" $mode $corner $clock \
        [llength $sink_latency] $least $most $skew $flop_spread $port_count $port_offset $port_bound $clock_slew \
        $tree_slew]
      if {$mode eq [lindex $modes 0]} {
        lappend notes "$corner $clock: earliest sink $least_pin, latest $most_pin"
        lappend notes "$corner $clock: worst clock pin slew at $clock_slew_pin, in the tree at $tree_slew_pin"
      }
      if {$most > $insertion_limit} {
        lappend failures [format "%s %s insertion %.1f ps" $scene $clock $most]
      }
      if {$skew > $skew_limit} {
        lappend failures [format "%s %s skew %.1f ps" $scene $clock $skew]
      }
      if {$port_offset > $port_bound} {
        lappend failures [format "%s %s port register %s %.1f ps off the mean" $scene $clock $port_worst $port_offset]
      }
      if {$corner eq $slew_corner && $clock_slew > $slew_limit} {
        lappend failures [format "%s %s clock pin slew %.1f ps at %s" $scene $clock $clock_slew $clock_slew_pin]
      }
      set worst_insertion [expr {max($worst_insertion, $most)}]
      set worst_skew [expr {max($worst_skew, $skew)}]
    }
  }
}

foreach note $notes {
  say $note
}
foreach failure $failures {
  say "over: $failure"
}
set passed [expr {![llength $failures]}]
say [format "CHECK clock-tree %s %.1f/%.1f %.0f/%.0f" [expr {$passed ? "PASS" : "FAIL"}] \
  $worst_insertion $worst_skew $insertion_limit $skew_limit]
close $report
exit [expr {!$passed}]
