# Floorplan stage of the two-lane top: outline, SRAMs and lanes, pins, taps, power grid and scan flops
source flow/top2/setup.tcl
set out $::env(FLOW_OUT)

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach vt $extra_vt {
  read_lef $lef_dir/asap7sc7p5t_28_[string map {SLVT SL RVT R} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_lef $lane_views/$lane_block.lef
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
read_verilog $::env(SYNTH_NETLIST)
link_design iowaite_ime
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# Outline
# Utilization counts the cells of both levels, flops as their scan twins, and the SRAMs over the top's
# core. A lane's cells come from its netlist where the lane has published one.
proc scan_counted_area {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
  }
  expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}
}

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set lane_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $lane_block} {
    incr lane_count
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  } else {
    set cell_area [expr {$cell_area + [scan_counted_area $master]}]
  }
}

set lane_netlist $lane_views/$lane_block.v
if {[file exists $lane_netlist]} {
  set lane_cell_area 0.0
  set stream [open $lane_netlist]
  foreach {line name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} [read $stream]] {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL" && ![string match {*TAPCELL*} $name]} {
      set lane_cell_area [expr {$lane_cell_area + [scan_counted_area $master]}]
    }
  }
  close $stream
  set lane_source "netlist"
} else {
  set lane_cell_area $lane_cell_estimate
  set lane_source "estimate"
}

lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set used [expr {$cell_area + $lane_count * $lane_cell_area + $macro_area}]
puts [format "floorplan: top cells %.0f um2, %d lanes of %.0f um2 (%s), SRAMs %.0f um2, core %.3f x %.3f, die %.3f x %.3f (%.4f), utilization %.2f%%, core for 63%% %.0f um2" \
  $cell_area $lane_count $lane_cell_area $lane_source $macro_area $core_width $core_height $die_width $die_height \
  [expr {$die_height / $die_width}] [expr {100 * $used / ($core_width * $core_height)}] [expr {$used / $core_utilization}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/top2/macros.tcl
source flow/top2/pins.tcl

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/top2/pdn.tcl
source flow/scan_swap.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
