# Layout pictures of a DEF of the two-lane top, drawn by OpenROAD without a display: cells, macros and
# lanes, then the estimated routing congestion (RUDY) over them
source flow/settings.tcl
source flow/top2/settings.tcl
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach vt $extra_vt {
  read_lef $lef_dir/asap7sc7p5t_28_[string map {SLVT SL RVT R} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_lef $lane_views/$lane_block.lef
read_def $::env(IMAGE_DEF)

set plain {{Nets/Power false} {Nets/Ground false} {Nets/Signal false}}
set options {}
foreach option $plain {
  lappend options -display_option $option
}
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(IMAGE_STEM).png
if {![info exists ::env(IMAGE_WIDTH)]} {
  save_image -width $width {*}$options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $::env(IMAGE_STEM)_congestion.png
}
