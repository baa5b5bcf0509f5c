# Timing views at the slow corner
source flow/settings.tcl

# Cell views first, so that their ps and fF set the units
foreach family {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_$family.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt $extra_vt {
  foreach family {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# The RVT library only gives the boundary driver of the constraints
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* *_ASAP7_75t_R}
