# Share of SLVT cells among the standard cells of a netlist or a placed or routed database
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
set check_name vt
if {[info exists ::env(LEVELS_NETLIST)]} {
  set check_name levels-vt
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

# Fill, tap, end cap and decap cells carry no logic, and macros are not standard cells.
set cells 0
set fast 0
set flavours [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name in $macro_masters || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr cells
  dict incr flavours [lindex [split $name _] end]
  incr fast [string match *_SL $name]
}

foreach {flavour count} $flavours {
  say [format "%7d cells of flavour %s" $count $flavour]
}
set limit 28.0
set share [expr {$cells ? 100.0 * $fast / $cells : 0.0}]
say [format "CHECK $check_name %s %.2f %.0f" [expr {$share <= $limit ? "PASS" : "FAIL"}] $share $limit]
close $report
exit [expr {$share > $limit}]
