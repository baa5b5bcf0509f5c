# Placement stage of the lane: global placement, scan stitching, timing-driven placement, repair and
# legalization
source flow/lane/setup.tcl
set out $::env(FLOW_OUT)

read_db $out/floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# A first placement gives the flops a place for stitching
global_placement -skip_io -density $place_density
source flow/lane/scan_stitch.tcl

# Every port meets a buffer of its own first, not the logic behind it
buffer_ports -inputs -outputs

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
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $out/place.odb
write_def $out/place.def

# Congestion: a global route on the placed cells, for the report only
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
