# Timing of the final layout of the two-lane top in one mode at every corner, on the extraction of the
# ECO stage
set timing_corners {SS TT FF}
source flow/top2/setup.tcl
source flow/top2/clock_report.tcl
set out $::env(FLOW_OUT)
set mode $::env(TIMING_MODE)

read_db $out/final.odb
source $platform_dir/setRC.tcl
foreach corner $timing_corners {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/iowaite_ime_$mode.sdc
set_propagated_clock [all_clocks]
report_stage_timing $out/reports/eco_timing_$mode.txt
report_two_levels $out/reports/eco_levels_$mode.txt
