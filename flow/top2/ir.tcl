# Static IR drop of the two-lane top at two-lane activity, on the clock-tree database, for sizing the grid
# The top's cells run at a uniform activity scaled to their share of the full-load power, each lane
# draws its share at its supply pins and each SRAM its 1.5 mW. The net is fed along its M7 straps, the
# block's supply pins, as the chip's M8 straps feed them.
set timing_corners TT
source flow/top2/setup.tcl
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc constraints/iowaite_ime_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Top cells: the activity is scaled from one trial to the share, taking their power as switching alone,
# since leakage at TT is a small part of it. Cell power is the sum of the power report's sequential,
# combinational and clock groups.
proc cell_power {activity} {
  set_power_activity -global -activity $activity
  set_power_activity -input -activity $activity
  with_output_to_variable text {report_power -digits 6}
  set power 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
      error "no $group power in the report"
    }
    set power [expr {$power + $total}]
  }
  return $power
}
set trial [cell_power 0.1]
set activity [expr {0.1 * $ir_top_power_mw * 1e-3 / $trial}]
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# Lanes and SRAMs
set block [ord::get_db_block]
set lanes 0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq $lane_block} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_lane_power_mw * 1e-3}]
    incr lanes
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_sram_power_mw * 1e-3}]
    incr srams
  }
}

# Sources along each M7 strap of the net
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/ir.txt w]
puts $report [format "top cells %.1f mW at activity %.3f (%.1f mW at 0.1), %d lanes of %.1f mW, %d SRAMs of %.1f mW" \
  $ir_top_power_mw $activity [expr {$trial * 1e3}] $lanes $ir_lane_power_mw $srams $ir_sram_power_mw]
foreach net_name {VDD VSS} {
  set sources [open $out/ir_$net_name.vsrc w]
  set points 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
      for {set y [expr {[$box yMin] / double($dbu) + $ir_source_step / 2}]} {$y < [$box yMax] / double($dbu)} \
          {set y [expr {$y + $ir_source_step}]} {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $width [expr {$net_name eq "VDD" ? 0.7 : 0.0}]]
        incr points
      }
    }
  }
  close $sources
  with_output_to_variable text {analyze_power_grid -net $net_name -vsrc $out/ir_$net_name.vsrc \
    -voltage_file $reports/ir_$net_name.csv}
  puts $report "$net_name: $points source points on M7"
  puts $report $text
}
close $report
