# Floorplan stage of the lane: outline, pins, taps, power grid and scan flops
source flow/lane/setup.tcl
set out $::env(FLOW_OUT)

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach vt $extra_vt {
  read_lef $lef_dir/asap7sc7p5t_28_[string map {SLVT SL RVT R} $vt]_1x_220121a.lef
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# Outline
# The core holds the cells, with every flop counted as its scan twin, at the target utilization. The
# die is die_aspect times taller than wide, and both its sides are whole steps of the top's grid.
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $core_utilization}]
set grow [expr {2 * $core_margin * ($die_aspect - 1)}]
set core_width [expr {(-$grow + sqrt($grow * $grow + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $x_grid - 1e-6) * $x_grid}]
set core_width [expr {$die_width - 2 * $core_margin}]
set die_height [expr {ceil(($core_area / $core_width + 2 * $core_margin) / $y_grid - 1e-6) * $y_grid}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: %d flops, cells %.0f um2 as scan flops, core %.3f x %.3f, die %.3f x %.3f, utilization %.1f%%" \
  $flops $cell_area $core_width $core_height $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height)}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/lane/pins.tcl

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/lane/pdn.tcl
source flow/scan_swap.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
