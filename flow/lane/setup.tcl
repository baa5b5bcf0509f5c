# Timing views of the lane: the slow corner alone, or every corner named in timing_corners
source flow/lane/settings.tcl
source $::env(LAYOUT_HOOKS)

if {![info exists timing_corners]} {
  set timing_corners SS
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}

# Cell views first, so that their ps and fF set the units
foreach corner $timing_corners {
  set scope [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  foreach {family release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_${family}_LVT_${corner}_nldm_${release}.lib.gz
  }
  read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  foreach vt $extra_vt {
    foreach family {INVBUF SIMPLE AO OA} {
      read_liberty {*}$scope [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz] 0]
    }
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
}

# The RVT library only gives the boundary driver of the constraints
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* *_ASAP7_75t_R}
