# Utilization and outline of a placed or routed database, with the cells that placement and repair added
source flow/settings.tcl
set design $::env(CHECK_DB)

# Results go to the terminal and to a report of their own
set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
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
set block [ord::get_db_block]

# Cells and macros over the core; taps, end caps, fill and decap cells are not counted
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
set dbu [$block getDbUnitsPerMicron]
say [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

set target 63.0
set aspect_target 1.6
set passed [expr {abs($utilization - $target) <= 1.0 && abs($aspect - $aspect_target) <= 0.01}]
say [format "CHECK utilization %s %.2f/%.4f %.0f+-1/%.2f+-0.01" [expr {$passed ? "PASS" : "FAIL"}] \
  $utilization $aspect $target $aspect_target]
close $report
exit [expr {!$passed}]
