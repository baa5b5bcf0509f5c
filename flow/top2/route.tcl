# Routing stage of the two-lane top: global route, repair on its wires, decaps and fillers, detailed route
# on M2 to M7, and the final database, DEF and netlist
set timing_corners {SS FF}
source flow/top2/setup.tcl
source flow/top2/lanes.tcl
source flow/top2/clock_report.tcl
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_rc_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Congestion map
# A trial route at the stock adjustment gives each layer's demand against its full capacity, and its
# overflow. A layer whose overflow is more than a trace of its demand keeps little back, since its
# crowded spots need every track. The others keep back for the detailed router what the trial left
# above the fill we aim at.
set_global_routing_layer_adjustment $signal_layers $route_trial_adjustment
with_output_to_variable trial {global_route -allow_congestion -verbose}
set capacity {}
set adjustments {}
foreach line [split $trial "\n"] {
  if {[regexp {^(M\d+)\s+(Horizontal|Vertical)\s+(\d+)} $line -> layer direction original]} {
    dict set capacity $layer $original
  } elseif {[regexp {^(M\d+)\s+\d+\s+(\d+)\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> layer demand overflow]
            && [dict exists $capacity $layer] && [dict get $capacity $layer] > 0} {
    set use [expr {double($demand) / [dict get $capacity $layer]}]
    set adjustment [expr {$overflow > $route_crowded_share * $demand ? $route_adjustment_min :
                          min($route_adjustment_max, max($route_adjustment_min, 1.0 - $use / $route_layer_fill))}]
    set_global_routing_layer_adjustment $layer $adjustment
    lappend adjustments [format "%s %.1f%% %d %.2f" $layer [expr {100 * $use}] $overflow $adjustment]
  }
}
if {![llength $adjustments]} {
  error "no layer use found in the trial global route"
}
puts "global route adjustments (layer, trial use, overflow, adjustment): [join $adjustments {, }]"

global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair on global routes, then the routes of the cells that moved
estimate_parasitics -global_routing
report_stage_timing $reports/groute_timing_before_repair.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $reports/groute_timing.txt
report_lane_crossings $reports/groute_lanes.txt

# Antennas
# The kit states no antenna rules, so this finds nothing on ASAP7, but it stays for a kit that does.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# Decaps and fillers close the rows before the detailed route, because the decaps' M1 shapes would
# break the spacing to wires routed beside them.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $reports/route_drc.rpt -verbose 1

set wiring_faults [close_routes]
set violations [detailed_route_num_drvs]

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v

# Reports on the extracted layout
extract_for_timing $platform_dir/rcx_patterns.rules
report_clock_tree $reports/route_clocks.txt
report_two_levels $reports/route_levels.txt
report_stage_timing $reports/route_timing.txt
set summary [open $reports/route_summary.txt w]
puts $summary "router violations $violations"
puts $summary "wiring faults $wiring_faults"
puts $summary "antenna violations [check_antennas]"
puts $summary "fully routed [fully_routed]"
close $summary

file copy -force $out/final.odb $out/route.odb
