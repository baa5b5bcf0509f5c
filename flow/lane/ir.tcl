# Static IR drop of the lane's grid at full two-lane load, on the placed database
# Each lane runs at full rate when the block carries a line every five cycles, so the lane draws the
# same current at two lanes as the single lane did at one. AES output looks random, so every data net
# is taken to change in half the cycles and every flop is clocked in every cycle, with no clock gate
# closed. The lane is fed only where the top's M7 straps cross its M6 straps, one strap of each net
# every top_strap_pitch along x, at the worst phase of that grid.
set timing_corners TT
source flow/lane/setup.tcl
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set stage place
if {[info exists ::env(IR_STAGE)]} {
  set stage $::env(IR_STAGE)
}

read_db $out/$stage.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set data_activity 0.5
set top_strap_pitch 10.8
set supply 0.7
set_power_activity -global -activity $data_activity
set_power_activity -input -activity $data_activity
with_output_to_variable power_report {report_power -digits 5}

# Feed points: the middle of each M6 supply strap's crossings with the top's straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set summary [open $reports/${stage}_ir.txt w]
puts $summary $power_report
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set points {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      for {set x [expr {[$core xMin] / double($dbu) + $top_strap_pitch}]} {$x < [$core xMax] / double($dbu)} \
          {set x [expr {$x + $top_strap_pitch}]} {
        lappend points [format "%.3f, %.3f, 0.544, %.3f" $x $y [expr {$net_name eq "VDD" ? $supply : 0.0}]]
      }
    }
  }
  set source_file $reports/${stage}_ir_$net_name.vsrc
  set file [open $source_file w]
  puts $file [join $points \n]
  close $file
  with_output_to_variable text {analyze_power_grid -net $net_name -vsrc $source_file \
    -voltage_file $reports/${stage}_ir_$net_name.csv}
  puts $summary "$net_name: [llength $points] feed points"
  puts $summary $text
}
close $summary
