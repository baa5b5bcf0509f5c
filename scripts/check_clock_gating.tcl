# Share of flops clocked through a clock gate, in a netlist or a placed or routed database
source flow/settings.tcl
set design $::env(CHECK_DB)

# Results go to the terminal and to a report of their own
set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

# Both levels of the two-lane block, when a top netlist and its lane copies are named, linked from the
# timing views as the other checks over both levels link them
set check_name clock-gating
if {[info exists ::env(LEVELS_NETLIST)]} {
  set check_name levels-clock-gating
  source scripts/levels.tcl
  read_corner_libraries TT
  read_levels
} else {
  if {[file extension $design] in {.def .v}} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    foreach vt $extra_vt {
      read_lef $lef_dir/asap7sc7p5t_28_[string map {SLVT SL RVT R} $vt]_1x_220121a.lef
    }
    foreach macro $macro_masters {
      read_lef $lef_dir/$macro.lef
    }
  }
  switch [file extension $design] {
    .def { read_def $design }
    .v {
      read_verilog $design
      link_design iowaite_ime
    }
    default { read_db $design }
  }
}
set block [ord::get_db_block]

# What drives a clock net: a clock gate, a port, or something else. Buffers and inverters are looked through.
set origin [dict create]
proc clock_origin {net} {
  if {[dict exists $::origin $net]} {
    return [dict get $::origin $net]
  }
  set origin "logic"
  if {[llength [$net getBTerms]]} {
    set origin "port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set origin "gate"
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [[$driver findITerm A] getNet] ne "NULL"} {
      set origin [clock_origin [[$driver findITerm A] getNet]]
    }
  }
  dict set ::origin $net $origin
  return $origin
}

# Flops are the edge-triggered cells, scan or not, synchronizers included. Latches inside clock gates are not.
set flops 0
set gated 0
set ungated [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  incr flops
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [clock_origin $net] eq "gate"} {
    incr gated
    continue
  }
  set unit [expr {[string first . [$inst getName]] > 0 ? [lindex [split [$inst getName] .] 0] : "top"}]
  dict incr ungated $unit
}

foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
  say [format "ungated %-24s %6d" $unit $count]
}
set limit 92.0
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
say "$gated of $flops flops behind clock gates"
say [format "CHECK $check_name %s %.2f %.0f" [expr {$share >= $limit ? "PASS" : "FAIL"}] $share $limit]
close $report
exit [expr {$share < $limit}]
