# Netlist for the power simulation, then standard-cell power at the typical corner over each run's window
set timing_corners TT
source flow/setup.tcl
source $::env(POWER_HOOKS)
set design $::env(CHECK_DB)
set out $::env(POWER_OUT)

if {[file extension $design] eq ".def"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  foreach vt $extra_vt {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {SLVT SL RVT R} $vt]_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]

# Netlist
# An instance that shares its name with a net can't be compiled by the simulator, so it gets a suffix
# in this copy. Activity is read by net, so the power step keeps the original names.
if {$::env(POWER_STEP) eq "netlist"} {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_cell
      incr renamed
    }
  }
  puts "instances renamed apart from nets: $renamed"
  write_verilog $out/netlist.v
  exit
}

# Constraints and parasitics
# A hardened block is timed on its own with only its clock, since the activity comes from the dump.
set ::clock_tree_built 1
if {[info exists ::env(POWER_CLOCK_PORT)]} {
  create_clock -name core_clk -period $::env(POWER_CLOCK_PERIOD) [get_ports $::env(POWER_CLOCK_PORT)]
} else {
  read_sdc constraints/iowaite_ime_func.sdc
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  extract_for_timing $platform_dir/rcx_patterns.rules
}

# Power of each run
# Every run dumps the same nets, so each dump replaces the activity of the one before.
foreach {run from to dump} $::env(POWER_RUNS) {
  read_window_activity $dump $::env(POWER_SCOPE) $from $to
  report_activity_annotation > $out/$run.annotation.txt
  report_power -digits 4 > $out/$run.power.txt
  report_power -highest_power_instances 20 -digits 4 > $out/$run.instances.txt
}
