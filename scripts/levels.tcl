# The levels of the two-lane block in one timing session, linked from Liberty alone
source flow/settings.tcl

# Results go to the terminal and to a report of their own, unless the check has opened its report
if {[info commands say] eq ""} {
  set report [open $::env(CHECK_REPORT) w]
  proc say {line} {
    puts $line
    puts $::report $line
  }
}

# A file that is missing stops the session, so that the check fails rather than times less
proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    say "no $what: '$path'"
    say "CHECK $::check_name FAIL none -"
    close $::report
    exit 1
  }
}

# Every threshold flavour of the kit at one corner, since each level picks its own, and the SRAMs,
# whose typical view serves every corner
proc read_corner_libraries {corner} {
  global lib_dir macro_masters
  set files {}
  foreach vt {LVT SLVT RVT} {
    foreach family {INVBUF SIMPLE AO OA} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  foreach file $files {
    read_liberty $file
  }
  return $files
}

# Block copies as {instance netlist parasitics} triples, from LEVELS_BLOCKS; with none, the top
# netlist is timed as one flat level
proc level_blocks {} {
  set blocks {}
  if {[info exists ::env(LEVELS_BLOCKS)]} {
    foreach {instance netlist parasitics} $::env(LEVELS_BLOCKS) {
      lappend blocks [list $instance $netlist $parasitics]
    }
  }
  return $blocks
}

proc read_levels {} {
  need_file $::env(LEVELS_NETLIST) "top netlist"
  read_verilog $::env(LEVELS_NETLIST)
  set read {}
  foreach block [level_blocks] {
    lassign $block instance netlist parasitics
    need_file $netlist "netlist of $instance"
    if {$netlist ni $read} {
      read_verilog $netlist
      lappend read $netlist
    }
  }
  link_design $::env(LEVELS_TOP)
  foreach block [level_blocks] {
    set instance [lindex $block 0]
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [llength [get_cells -quiet $instance/*]] == 0} {
      say "$instance is not a linked block of the top netlist"
      say "CHECK $::check_name FAIL none -"
      close $::report
      exit 1
    }
  }
}

# The top's file first, then each block's into its instance
proc read_level_parasitics {} {
  set files [list [list "" $::env(LEVELS_SPEF)]]
  foreach block [level_blocks] {
    lappend files [list [lindex $block 0] [lindex $block 2]]
  }
  foreach entry $files {
    lassign $entry instance file
    need_file $file "parasitics[expr {$instance eq "" ? " of the top" : " of $instance"}]"
    if {$instance eq ""} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
}

# Drivers whose net has loads but no parasitics, or only part of them. Outputs that drive nothing
# (spare outputs of adders, unused macro bits) and tie cells, which hold a constant, are not counted.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  set partial {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ partially} $line]} {
      set section partial
      continue
    }
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section none
      continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} continue
    set list [expr {$section eq "none" ? "missing" : "partial"}]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    } elseif {[string match TIE* [get_property [$pin instance] ref_name]]} {
      continue
    }
    if {![llength $pin]} {
      lappend $list $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend $list $name
    }
  }
  list $missing $partial
}

# Whether a hierarchical name lies inside an instance
proc inside {name instance} {
  expr {[string first "$instance/" $name] == 0}
}
