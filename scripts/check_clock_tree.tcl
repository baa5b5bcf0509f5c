# Clock insertion delay and skew at the register clock pins, in every mode at the slow and fast corners
source flow/settings.tcl
set design $::env(CHECK_DB)

# Results go to the terminal and to a report of their own
set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

set modes {func shift}
set corners {SS FF}

# Cell views of each corner with the RVT buffers of the boundary driver, then the SRAMs, whose
# typical view serves every corner
foreach corner $corners {
  set libraries($corner) {}
  foreach vt [concat LVT $extra_vt] {
    foreach family {INVBUF SIMPLE AO OA} {
      lappend libraries($corner) [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend libraries($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libraries($corner) [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib.gz] 0]
  foreach library $libraries($corner) {
    read_liberty $library
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
  foreach corner $corners {
    lappend libraries($corner) $lib_dir/$macro.lib
  }
}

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

# Scenes
# The OCV derates are taken off the clock paths, because skew and insertion delay are properties of the
# tree itself. The timing checks apply the derates on their own.
foreach mode $modes {
  read_sdc -mode $mode constraints/iowaite_ime_$mode.sdc
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_timing_derate -early -clock 1.0
  set_timing_derate -late -clock 1.0
}

source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# Latency of the rising edge at every register clock pin, macros included
set insertion_limit 380.0
set skew_limit 60.0
set worst_insertion 0.0
set worst_skew 0.0
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    foreach clock [get_clocks *] {
      with_output_to_variable latency [list report_clock_latency -clock $clock -scenes ${mode}_$corner -digits 2]
      if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s*(-?[\d.]+) skew} $latency -> early late skew]} {
        say "no register clock pins found for [get_name $clock] in ${mode}_$corner"
        set early 0
        set late 1e9
        set skew 1e9
      }
      say [format "%-6s %-3s %-9s insertion %8.1f to %8.1f ps, skew %7.1f ps" $mode $corner [get_name $clock] $early $late $skew]
      set worst_insertion [expr {max($worst_insertion, $late)}]
      set worst_skew [expr {max($worst_skew, $skew)}]
    }
  }
}

set passed [expr {$worst_insertion <= $insertion_limit && $worst_skew <= $skew_limit}]
say [format "CHECK clock-tree %s %.1f/%.1f %.0f/%.0f" [expr {$passed ? "PASS" : "FAIL"}] \
  $worst_insertion $worst_skew $insertion_limit $skew_limit]
close $report
exit [expr {!$passed}]
