# Placement stage: global placement, scan stitching, pins, timing-driven placement, repair and legalization
source flow/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/floorplan.odb
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# A first placement gives the flops a place for stitching and the pins their neighbours
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl
source flow/pins.tcl

# Every port meets a buffer of its own first, not the logic behind it. The buffers of the functional
# ports stay through every repair, since timing repair had removed those of two scheduler inputs that
# lead straight into logic. The scan ports' buffers stay free for the chains' reordering after the tree.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]] || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

global_placement -timing_driven -routability_driven -density $place_density

# Repair and legalization
# The fanout limit also gives scan_en, which reaches every flop, a buffer tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect

# Reports
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.txt
report_tns >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Endpoints within a tenth of the core period of failing, by the units at both ends of their worst path
set worst [dict create]
set near [expr {0.1 * [get_property [get_clocks core_clk] period]}]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $near] {
  set units {}
  foreach end {startpoint endpoint} {
    set name [get_full_name [get_property $path_end $end]]
    lappend units [expr {[string match */* $name] ? [lindex [split $name ./] 0] : "port"}]
  }
  set slack [get_property $path_end slack]
  set key [join $units " -> "]
  if {![dict exists $worst $key]} {
    dict set worst $key [list 0 1e30 ""]
  }
  lassign [dict get $worst $key] count least example
  if {$slack < $least} {
    set least $slack
    set example [get_full_name [get_property $path_end endpoint]]
  }
  dict set worst $key [list [incr count] $least $example]
}
set table [open $reports/place_units.txt w]
puts $table [format "%-48s %8s %10s  %s" "start unit -> end unit" endpoints "worst ps" "worst endpoint"]
foreach {key entry} [lsort -stride 2 -real -index {1 1} $worst] {
  lassign $entry count least example
  puts $table [format "%-48s %8d %10.1f  %s" $key $count $least $example]
}
close $table

write_db $out/place.odb
write_def $out/place.def

# Congestion: a global route on the placed cells, for the report only
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
