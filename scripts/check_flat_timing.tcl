# Flat timing across the levels in one mode at one corner: setup and hold over the whole block, and
# every path that crosses a block's pins
set check_name flat-timing
source scripts/levels.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)

read_corner_libraries $corner
read_levels
read_level_parasitics
lassign [unannotated_drivers] missing partial

# Constraints of the top, which set the clocks, the 5% derates, the typical-only SRAM derates and the
# uncertainty. Port delays count from the mean arrival at the registers of every level.
need_file $sdc "constraints"
set ::clock_tree_built 1
# The constraints may read the mode and corner under the names that sign-off gives them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
read_sdc $sdc
set_propagated_clock [all_clocks]
set failures {}

# Lanes' scan inputs in functional mode
# The top's constraints hold scan_en at 0, so no lane flop takes its scan input in this mode. The timer
# does not carry the held scan_en into a flop's scan-input check, so setup from the scan ports to the
# lanes' scan-input pins is dropped for each flop whose scan enable is seen held at 0. Hold stays,
# and shift mode times them all.
set lane_scan_pins {}
if {$mode eq "func"} {
  foreach instance [lmap block [level_blocks] { lindex $block 0 }] {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $instance]/*/SI]
    if {![llength $found]} {
      lappend failures "no scan-input pin found in $instance"
    }
    sta::find_logic_constants
    foreach pin $found {
      set enable [get_pins -quiet [string map {[ \\[ ] \\]} [regsub {/SI$} [get_full_name $pin] /SE]]]
      if {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "0"} {
        lappend lane_scan_pins $pin
      }
    }
  }
  if {[llength $lane_scan_pins]} {
    set_false_path -setup -from [get_ports scan_in*] -to $lane_scan_pins
  }
}
say "$mode $corner: [llength $lane_scan_pins] scan inputs of lane flops untimed for setup from the scan ports"

# The derates and uncertainty in effect, read back from the constraints as the timer holds them:
# 5% early and late on cells and nets, 10% on every SRAM's delays and late on its checks, and the
# sheet's 21 ps setup and 8 ps hold uncertainty on every clock
write_sdc $::env(CHECK_REPORT).sdc
set stream [open $::env(CHECK_REPORT).sdc]
set derates [dict create]
set uncertainty [dict create]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_timing_derate\s+(.*?)\s+([\d.]+)\s*(\[get_lib_cells \{(\S+)/\S+\}\])?$} $line -> flags value - cell]} {
    set kinds [lmap kind {cell_delay net_delay cell_check} { expr {"-$kind" in $flags ? $kind : [continue]} }]
    if {![llength $kinds]} {
      set kinds {cell_delay net_delay}
    }
    set side [expr {"-early" in $flags ? "early" : "late"}]
    foreach kind $kinds {
      dict set derates [expr {$cell eq "" ? "*" : $cell}] $kind $side $value
    }
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$} $line -> side value clock]} {
    dict set uncertainty $clock $side $value
  }
}
close $stream
proc derate_of {cell kind side} {
  if {[dict exists $::derates $cell $kind $side]} {
    return [dict get $::derates $cell $kind $side]
  }
  return 1.0
}
set wanted [list * cell_delay early 0.95 * net_delay early 0.95 * cell_delay late 1.05 * net_delay late 1.05]
foreach macro $macro_masters {
  lappend wanted $macro cell_delay early 0.90 $macro cell_delay late 1.10 $macro cell_check late 1.10
}
foreach {cell kind side value} $wanted {
  set held [derate_of $cell $kind $side]
  if {($side eq "early" && $held > $value) || ($side eq "late" && $held < $value)} {
    lappend failures "derate $side $kind on $cell is $held, $value wanted"
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {side value} {setup 21 hold 8} {
    if {![dict exists $uncertainty $name $side] || [dict get $uncertainty $name $side] < $value} {
      lappend failures "$side uncertainty of $name below $value ps"
    }
  }
}

# Every path end, its worst path, sorted by where it starts and ends
set blocks [lmap block [level_blocks] { lindex $block 0 }]
proc place_of {name} {
  foreach instance $::blocks {
    if {[inside $name $instance]} {
      return $instance
    }
  }
  return top
}

say "$mode $corner: [llength $blocks] block copies, [llength [get_cells -hierarchical *]] cells"
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set worst [dict create]
  set worst_path [dict create]
  set negative 0
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "INF"} continue
    set from [place_of [get_full_name [get_property $end startpoint]]]
    set to [place_of [get_full_name [get_property $end endpoint]]]
    set where [expr {$from eq $to ? $from : "$from > $to"}]
    if {![dict exists $worst $where] || $slack < [dict get $worst $where]} {
      dict set worst $where $slack
      dict set worst_path $where "[get_full_name [get_property $end startpoint]] > [get_full_name [get_property $end endpoint]]"
    }
    if {$slack < 0} {
      incr negative
      set total [expr {$total + $slack}]
    }
  }
  say [format "%-5s %-2s %-5s %7d ends, %5d negative, total %10.1f ps" $mode $corner $check [llength $ends] $negative $total]
  foreach where [lsort [dict keys $worst]] {
    say [format "%-5s %-2s %-5s worst %8.1f ps  %-44s %s" $mode $corner $check [dict get $worst $where] $where \
      [dict get $worst_path $where]]
  }
  set overall [expr {[dict size $worst] ? [tcl::mathfunc::min {*}[dict values $worst]] : "none"}]
  set figure($check) $overall
  if {$overall eq "none"} {
    lappend failures "no $check path"
  } elseif {$overall < 0} {
    lappend failures [format "%s %.1f ps" $check $overall]
  }
}

# Boundary paths: one line for each end of a path through a block's pins, inputs and outputs apart
set listing [open $::env(CHECK_REPORT).paths w]
puts $listing [format "%-5s %-2s %-5s %-3s %-24s %8s  %s" mode "" check dir block "slack ps" "startpoint > endpoint (first pin past the boundary)"]
foreach instance $blocks {
  foreach direction {in out} {
    set pins [get_pins -quiet $instance/* -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
    if {![llength $pins]} {
      lappend failures "$instance has no $direction pins"
      continue
    }
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
      set worst ""
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "INF"} continue
        set crossing ""
        foreach point [get_property $end points] {
          set name [get_full_name [get_property $point pin]]
          if {[inside $name $instance] == ($direction eq "in")} {
            set crossing $name
            break
          }
        }
        puts $listing [format "%-5s %-2s %-5s %-3s %-24s %8.1f  %s > %s (%s)" $mode $corner $check $direction $instance $slack \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $crossing]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend failures "no $check path into or out of $instance ($direction)"
        set worst none
      }
      say [format "%-5s %-2s %-5s boundary %-3s %-24s %5d ends, worst %s ps" $mode $corner $check $direction $instance \
        [llength $ends] [expr {$worst eq "none" ? $worst : [format %.1f $worst]}]]
    }
  }
}
close $listing

# Parasitics must cover every driven net of every level
if {[llength $missing] || [llength $partial]} {
  lappend failures "[llength $missing] driven nets without parasitics and [llength $partial] partly annotated [lrange [concat $missing $partial] 0 4]"
}

foreach failure $failures {
  say "over: $failure"
}
set passed [expr {![llength $failures]}]
say [format "CHECK flat-timing-$mode-$corner %s %s/%s 0/0" [expr {$passed ? "PASS" : "FAIL"}] \
  [expr {[string is double -strict $figure(setup)] ? [format %.1f $figure(setup)] : "none"}] \
  [expr {[string is double -strict $figure(hold)] ? [format %.1f $figure(hold)] : "none"}]]
close $report
exit [expr {!$passed}]
