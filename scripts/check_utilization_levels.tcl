# Utilization and outline of the two-lane block over both levels: the standard cells of the top and of
# every lane copy, each flop counted as its scan twin, and the SRAMs, over the top's core
source flow/settings.tcl
set top_def $::env(CHECK_DB)
set lane_def $::env(CHECK_BLOCK_DB)
set lane_lef $::env(CHECK_BLOCK_LEF)

set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
foreach {file what} [list $top_def "top floorplan" $lane_def "lane floorplan" $lane_lef "lane abstract"] {
  if {$file eq "" || ![file readable $file]} {
    say "no $what: '$file'"
    say "CHECK levels-utilization FAIL none -"
    close $report
    exit 1
  }
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_lef $lane_lef
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc square_microns {area} {
  expr {$area / double($::dbu) / $::dbu}
}

# Standard-cell area of one level, flops as their scan twins; taps, end caps, fill and decap cells are
# not counted. Also the SRAMs and the instances of the given block.
proc level_area {block_master} {
  set cells 0.0
  set srams 0.0
  set copies {}
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $block_master} {
      lappend copies [$inst getName]
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {$name in $::macro_masters} {
      set srams [expr {$srams + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {[regexp {^(DFF|ASYNC_DFF)\w*_ASAP7_75t_(\w+)$} $name -> kind flavour]} {
      set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]
      set area [expr {double([$twin getWidth]) * [$twin getHeight]}]
    }
    incr flops [regexp {^(DFF|SDF|ASYNC_DFF)} $name]
    set cells [expr {$cells + $area}]
  }
  list [square_microns $cells] [square_microns $srams] $copies $flops
}

# Top: its own cells, the SRAMs, the lane copies, the core and the die
read_def $top_def
set block [ord::get_db_block]
lassign [level_area ime_aes_lane] top_cells srams copies top_flops
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [square_microns [expr {double([$core dx]) * [$core dy]}]]
set aspect [expr {double([$die dy]) / [$die dx]}]
say [format "die %.3f x %.3f um (height over width %.4f), core %.3f x %.3f um (%.0f um2)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
say [format "top: %.1f um2 of standard cells (%d flops), %.1f um2 of SRAMs, lane copies: %s" $top_cells $top_flops $srams $copies]
odb::dbChip_destroy [[ord::get_db] getChip]

# Lane: its cells, once for each copy
read_def $lane_def
lassign [level_area ""] lane_cells lane_srams - lane_flops
say [format "lane: %.1f um2 of standard cells (%d flops), %.1f um2 of SRAMs, %d copies" $lane_cells $lane_flops $lane_srams [llength $copies]]

set used [expr {$top_cells + $srams + [llength $copies] * ($lane_cells + $lane_srams)}]
set utilization [expr {100.0 * $used / $core_area}]
say [format "%.1f um2 over %.1f um2 of core" $used $core_area]

set target 63.0
set aspect_target 1.6
set passed [expr {[llength $copies] == 2 && abs($utilization - $target) <= 1.0 && abs($aspect - $aspect_target) <= 0.01}]
if {[llength $copies] != 2} {
  say "over: [llength $copies] lane copies in the top, 2 planned"
}
say [format "CHECK levels-utilization %s %.2f/%.4f %.0f+-1/%.2f+-0.01" [expr {$passed ? "PASS" : "FAIL"}] \
  $utilization $aspect $target $aspect_target]
close $report
exit [expr {!$passed}]
