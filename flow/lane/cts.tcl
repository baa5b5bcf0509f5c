# Clock tree stage of the lane: the core_clk tree from the clk pin, the chains in the order of the tree,
# then timing repair with the propagated clock at both corners and legalization
set timing_corners {SS FF}
source flow/lane/setup.tcl
source flow/clock_report.tcl
set out $::env(FLOW_OUT)

read_db $out/place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far above the M5 and M6 wires that carry the tree.
set_wire_rc -clock -layers $clock_rc_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Tree
# The top balances the lane as one sink at its clk pin, so the lane's own skew adds to the block's.
clock_tree_synthesis {*}[tree_options $clock_max_skew] -apply_ndr none -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Trunk and branches at double width and spacing on M5 and M6
set block [ord::get_db_block]
create_ndr -name clock_trunk -width [list $clock_ndr_layers *2] -spacing [list $clock_ndr_layers *2]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![regexp {^(BUF|HB|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk: $trunk_nets nets on $clock_ndr_layers with double width and spacing"
detailed_placement

# Scan chains in the order of the tree
estimate_parasitics -placement
source flow/scan_order.tcl
detailed_placement

# Registers on port paths near the mean arrival
estimate_parasitics -placement
source flow/port_skew.tcl

# Port budgets follow the tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set reports $out/reports
file mkdir $reports
report_clock_tree $reports/cts_tree_before_repair.txt

# Repair: setup at the slow corner, then hold at both with a margin for the routed wires
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_clock_tree $reports/cts_tree.txt
report_stage_timing $reports/cts_timing.txt
report_cts -out_file $reports/cts_builder.txt

write_db $out/cts.odb
write_def $out/cts.def
