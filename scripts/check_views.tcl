# Timing of the hand-off views at one corner, read as the chip reads them: either the block from its
# netlist, parasitics and constraints, or its Liberty model in a top of its own
set corner $::env(VIEWS_CORNER)
set timing_corners [list $corner]
source flow/setup.tcl
set view_cell $::env(VIEWS_CELL)
set report [open $::env(VIEWS_REPORT) w]

# Hardened blocks inside are timed by their own views at the same corner
set blocks $::env(VIEWS_BLOCKS)
if {$::env(VIEWS_STEP) ne "model"} {
  foreach library $::env(VIEWS_BLOCK_LIBS) {
    read_liberty $library
  }
}

# Arrival of a clock at a pin, early and late, from the clock's rising edge
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# Arrival of a clock at its port behind the boundary driver, early and late, from a path that it
# launches late through the reference register of the port budgets and captures early
proc clock_port_arrival {clock from to} {
  with_output_to_variable text [list report_checks -path_delay max -from $from -to $to -format full_clock_expanded -digits 3]
  set times [regexp -all -inline -line "^\\s*\\S+\\s+(\\S+) \\^ $clock \\(in\\)" $text]
  if {[llength $times] != 4} {
    error "no arrival of $clock at its port in the path to $to"
  }
  set period [get_property [get_clocks $clock] period]
  list [expr {[lindex $times 3] - $period}] [lindex $times 1]
}

# Arrival at an output port after a rising edge of a clock, the latest (max) or earliest (min) of the
# rising and falling data. Exceptions on the path, such as the latency that a crossing bound ignores,
# do not count here, because the model cannot hold them.
proc port_arrival {port clock check} {
  with_output_to_variable text [list report_arrival -digits 3 $port]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of $clock at [get_full_name $port]"
  }
  if {$check eq "max"} {
    return [expr {max($rise_late, $fall_late)}]
  }
  expr {min($rise_early, $fall_early)}
}

# Transition at a port, the larger of rise and fall, for the late (max) or early (min) paths
proc port_slew {port check} {
  tcl::mathfunc::max [get_property $port slew_${check}_rise] [get_property $port slew_${check}_fall]
}

# Hardened blocks that a path passes, or - for none
proc blocks_passed {path_end} {
  set passed {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_cells -quiet -of_objects $pin] eq ""} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $::blocks && $master ni $passed} {
      lappend passed $master
    }
  }
  expr {$passed eq "" ? "-" : [join $passed ,]}
}

# Worst path of one side, direction and check: port, slack, arrival and slew at the port
proc worst_port_path {ports side} {
  set worst ""
  foreach path_end [find_timing_paths {*}$ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

if {$::env(VIEWS_STEP) eq "block"} {
  read_verilog $::env(VIEWS_NETLIST)
  link_design $view_cell
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)

  # Port paths with the least slack on each side. An input path is given with its arrival and slew at
  # the port, which the model's top takes over, and an output path with its arrival at the port.
  set sides {
    west fe_* {}
    east sched_* {}
    south reg_* {reg_clk reg_rst_n}
  }
  set clock_paths {}
  foreach {side pattern skipped} $sides {
    set inputs {}
    set outputs {}
    foreach port [get_ports $pattern] {
      if {[get_full_name $port] in $skipped} continue
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    foreach check {max min} {
      set path_end [worst_port_path [list -from $inputs] $check]
      set start [lindex [get_property $path_end points] 0]
      set port [get_property $start pin]
      set clock [get_name [get_property $path_end startpoint_clock]]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      puts $report [format "block %s input %s %s %.3f %.3f %.3f %s %s %s" $side $check [get_full_name $port] \
        [get_property $path_end slack] [get_property $start arrival] [port_slew $port $check] $clock $endpoint \
        [blocks_passed $path_end]]
      if {$check eq "max"} {
        dict set clock_paths $clock [list [get_full_name $port] $endpoint]
      }

      set path_end [worst_port_path [list -to $outputs] $check]
      set port [get_property [lindex [get_property $path_end points] end] pin]
      set clock [get_name [get_property $path_end startpoint_clock]]
      puts $report [format "block %s output %s %s %.3f %.3f - %s %s %s" $side $check [get_full_name $port] \
        [get_property $path_end slack] [port_arrival $port $clock $check] $clock \
        [get_full_name [get_property $path_end startpoint]] [blocks_passed $path_end]]
    }
  }

  # Worst setup slack of the paths that each clock captures, for the model's minimum period
  foreach clock {core_clk reg_clk} {
    set worst [worst_port_path [list -to [get_clocks $clock]] max]
    puts $report [format "block %s worst max - %.3f - - %s -" $clock [get_property $worst slack] $clock]
  }

  # Paths into and out of the SRAM macros, whose views are typical only, for the record
  set macros [get_cells * -filter "ref_name =~ fakeram*"]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
  set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
  foreach check {max min} {
    set path_end [worst_port_path [list -to $macro_inputs] $check]
    puts $report [format "block sram into %s - %.3f - - - %s" $check [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
    set path_end [worst_port_path [list -through $macro_outputs] $check]
    puts $report [format "block sram out %s - %.3f - - - %s" $check [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
  }

  # Paths into and out of the hardened blocks, which lie inside the model, for the record
  foreach block $blocks {
    set instances [get_cells * -filter "ref_name == $block"]
    set clock_pins [get_pins -of_objects $instances -filter "direction == input && is_clock"]
    set block_inputs {}
    foreach pin [get_pins -of_objects $instances -filter "direction == input"] {
      if {$pin ni $clock_pins} {
        lappend block_inputs $pin
      }
    }
    set block_outputs [get_pins -of_objects $instances -filter "direction == output"]
    foreach check {max min} {
      set path_end [worst_port_path [list -to $block_inputs] $check]
      puts $report [format "block %s block_path %s into %.3f - - - %s" $block $check [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]]]
      set path_end [worst_port_path [list -through $block_outputs] $check]
      puts $report [format "block %s block_path %s from %.3f - - - %s" $block $check [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }

  # Clock ports: arrival and slew as the driver leaves them, taken from the setup path of an input
  foreach clock {core_clk reg_clk} {
    lassign [dict get $clock_paths $clock] from to
    lassign [clock_port_arrival $clock $from $to] early late
    puts $report [format "block %s port - %s %.3f %.3f %.3f %s -" $clock $clock $early $late \
      [port_slew [get_ports $clock] max] $clock]
  }

  # Insertion delay from the clock port to the registers and macros, without OCV, as the model states it.
  # A hardened block's clock pin is given apart, with its arrival and transition, since its registers
  # lie behind the block's own clock-tree paths.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach cell [get_lib_cells */fakeram*] {
    set_timing_derate -cell_delay -early 1.0 $cell
    set_timing_derate -cell_delay -late 1.0 $cell
  }
  foreach clock {core_clk reg_clk} {
    lassign [dict get $clock_paths $clock] from to
    lassign [clock_port_arrival $clock $from $to] port_early port_late
    set least ""
    set most ""
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set master [get_property [$pin instance] ref_name]
      if {[string match ICG* $master]} continue
      lassign [clock_arrival $pin $clock] early late
      if {$master in $blocks} {
        puts $report [format "block %s block_sink - %s %.3f %.3f %.3f %.3f %s" $clock [get_full_name $pin] \
          [expr {$early - $port_early}] [expr {$late - $port_late}] [get_property $pin slew_min_rise] \
          [get_property $pin slew_max_rise] $master]
        continue
      }
      set least [expr {$least eq "" ? $early : min($least, $early)}]
      set most [expr {$most eq "" ? $late : max($most, $late)}]
    }
    puts $report [format "block %s insertion - %s %.3f %.3f - %s -" $clock $clock [expr {$least - $port_early}] \
      [expr {$most - $port_late}] $clock]
  }
} elseif {$::env(VIEWS_STEP) eq "mode"} {
  # Another mode's constraints on the same netlist and parasitics
  read_verilog $::env(VIEWS_NETLIST)
  link_design $view_cell
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)
  puts $report [format "mode %s %s %.3f %.3f" $::env(VIEWS_MODE) $corner [worst_slack -max] [worst_slack -min]]
} else {
  # The model in a top of its own, with the block's arrivals and slews at the ports and the clocks'
  # uncertainty and case analysis from its constraints
  read_liberty $::env(VIEWS_LIB)
  read_verilog $::env(VIEWS_TOP)
  link_design views_top
  source $::env(VIEWS_BOUNDARY)

  foreach {side direction check port clock} $::env(VIEWS_PATHS) {
    if {$direction eq "input"} {
      set path_end [worst_port_path [list -from [get_ports $port]] $check]
      puts $report [format "model %s %s %s %s %.3f -" $side $direction $check $port [get_property $path_end slack]]
    } else {
      puts $report [format "model %s %s %s %s - %.3f" $side $direction $check $port \
        [port_arrival [get_ports $port] $clock $check]]
    }
  }
}
close $report
