# Synthesis of each level of iowaite_ime with gatesyn, run from the repository root by tools/tools.mk
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries: SS cells first, so their ps and fF set the units, then the SRAM macros
set cell_libs {}
foreach family {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
  lappend cell_libs $lib_dir/asap7sc7p5t_$family.lib.gz
}
lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt $::env(SYNTH_EXTRA_VT) {
  foreach family {INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The boundary driver of the constraints is an RVT buffer, read for timing only
lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty {*}$cell_libs
if {[llength $::env(SYNTH_MACROS)]} {
  read_liberty {*}[lmap macro $::env(SYNTH_MACROS) { string cat $lib_dir/$macro.lib }]
}

# Hardened blocks of a level above them: their timing view, where one is built, and a black box in the RTL
set block_options {}
if {[info exists ::env(SYNTH_BLOCKS)]} {
  foreach {block view} $::env(SYNTH_BLOCKS) {
    lappend block_options -blackbox $block
    if {[file exists $view]} {
      read_liberty $view
    }
  }
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Cells kept out: tiny drives, scan flops (swapped in after the floorplan), flops without a scan twin,
# falling-edge flops, inferred clock gates and every RVT cell
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers as written, stored with their own polarity, so that the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend parameters -define $define
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$block_options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 10 -group_path_count 10 > $out/synth_paths.txt
