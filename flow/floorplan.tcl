# Floorplan stage: outline, macros, pins, taps, power grid and scan flops
source flow/setup.tcl
set out $::env(FLOW_OUT)

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach vt $extra_vt {
  read_lef $lef_dir/asap7sc7p5t_28_[string map {SLVT SL RVT R} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
read_verilog $::env(SYNTH_NETLIST)
link_design iowaite_ime
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# Outline
# The core holds the cells, with every flop counted as its scan twin, and the macros at the target
# utilization. The die around it is 1.6 times taller than wide.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set grow [expr {1.2 * $core_margin}]
set core_width [expr {(-$grow + sqrt($grow * $grow + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set core_width [expr {round($core_width / $x_grid) * $x_grid}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
if {[llength $core_size]} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f, die %.3f x %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl
source flow/scan_swap.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
