# Netlist and parasitics estimated from the placement of one level, for the checks over both levels
# before that level is routed. The figures that they give are estimates.
source flow/settings.tcl
set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)

foreach file [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_2*.lib*] {
  read_liberty $file
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach file [split $::env(CHECK_BLOCK_LIBS)] {
  read_liberty $file
}
read_db $database

source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out/estimate.spef
write_verilog $out/estimate.v
