# ECO pass of the two-lane top in one mode: setup and hold repair on the routed database, timed on its extracted wires at
# every corner, then an incremental route of the nets that changed, fill, and the final database, DEF and
# netlist. The passes run one mode after the other, each on the database of the one before.
set timing_corners {SS TT FF}
source flow/top2/setup.tcl
source flow/top2/clock_report.tcl
source $::env(ECO_HOOKS)
source $::env(TREE_HOOKS)
set out $::env(FLOW_OUT)
set mode $::env(ECO_MODE)
if {$mode eq "shift"} {
  set eco_setup_margin $eco_shift_setup_margin
}
set reports $out/reports
file mkdir $reports

read_db $out/$::env(ECO_INPUT).odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_rc_layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics
# The kit has one set of extraction rules, so one extraction serves every corner. The constraints are
# read after it, as sign-off reads them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_$mode.spef
foreach corner $timing_corners {
  read_spef -corner $corner $out/eco_$mode.spef
}
set ::clock_tree_built 1
read_sdc constraints/iowaite_ime_$mode.sdc
set_propagated_clock [all_clocks]
report_stage_timing $reports/eco_${mode}_before.txt

# What stands before the edits: each cell's master, each net's pins
set block [ord::get_db_block]
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getName }]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Edits
# Cells stay where they stand, so that only new and resized cells need room.
global_route -start_incremental

# Lane clocks on the extracted wires
# The routed tree comes out some 25 ps later than the clock-tree stage's estimate, and not evenly: the
# lanes' short chains gain less than the top's deeper branches. In the functional pass each lane's last
# chain buffer takes the size that brings the lane's registers nearest the mean of both levels, with the
# lane's own tree taken at the slew that its clock pin then sees, which changes no wire. Moving late
# leaves or SRAM clock buffers up a level on the routed tree was tried and spread the top's registers
# further and clocked the MAC cache's data macros 80 ps before their drivers.
proc net_driver {net} {
  lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0
}

# Mean arrival at a lane's registers: its clock pin, then its own tree at the slew that the pin sees
proc lane_arrival {pin} {
  lassign [lane_tree_delay SS [get_property $pin slew_max]] early late
  expr {[pin_latency $pin core_clk SS] + ($early + $late) / 2}
}

proc both_level_mean {latencies} {
  set sum [tcl::mathop::+ {*}[dict values $latencies]]
  set count [dict size $latencies]
  set lane_registers [lane_register_count]
  foreach pin [block_clock_pins lane] {
    set sum [expr {$sum + $lane_registers * [lane_arrival $pin]}]
    incr count $lane_registers
  }
  expr {$sum / $count}
}

# Late SRAM clocks on the extracted wires
# The tree stage hangs each SRAM's clock buffer on a branch by estimated wires. Routed, the counter
# cache's tag macros came 25 to 30 ps after the registers' mean, and the late launch of ctr_tag0
# missed a clock gate's enable by 2 ps (run top2-route5). A macro that is later than the mean by
# more than sram_clock_tolerance and launches an end within the setup margin moves its buffer one
# level up the routed tree, as long as the paths into it keep that margin. So does a macro at the
# mean that launches a failing end: mac_tag0 at the mean missed the MAC cache's state gate enables by
# 7.8 ps, which no repair could mend (run port-faults).
proc worst_slack {args} {
  set worst 1e9
  foreach path_end [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [get_property $path_end slack]
  }
  return $worst
}

if {$mode eq "func"} {
  set target [mean [dict values [register_latencies core_clk SS]]]
  set raised {}
  foreach buffer [$block getInsts] {
    if {![string match sram_clock_*_buffer [$buffer getName]]} continue
    set macro [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
    }] 0]
    set cell [get_cells [$macro getName]]
    set latency [pin_latency [get_pins [$macro getName]/clk] core_clk SS]
    set driver [net_driver [[$buffer findITerm A] getNet]]
    if {$latency eq "" || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    set launch [worst_slack -from $cell]
    if {$latency <= $target + $sram_clock_tolerance && $launch >= 0} continue
    set level [expr {[pin_latency [get_pins [$buffer getName]/A] core_clk SS] - [pin_latency [get_pins [$driver getName]/A] core_clk SS]}]
    set capture [worst_slack -to $cell]
    if {$launch >= $eco_setup_margin || $capture - $level < $eco_setup_margin} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    lappend raised [format "%s %.1f ps after the mean, launch slack %.1f ps, %.1f ps up" [$macro getName] \
      [expr {$latency - $target}] $launch $level]
  }
  puts "late SRAM clocks: [llength $raised] moved up a level\n  [join $raised "\n  "]"
}

if {$mode eq "func"} {
  set latencies [register_latencies core_clk SS]
  set sized {}
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne $lane_block} continue
    set pin [get_pins -of_objects [get_cells [$lane getName]] -filter "name == clk"]
    set buffer [net_driver [[$lane findITerm clk] getNet]]
    set best ""
    set best_error 1e9
    foreach size $lane_chain_sizes {
      replace_cell [get_cells [$buffer getName]] [get_lib_cells $size]
      if {[get_property $pin slew_max] > $lane_clock_slew_limit} continue
      set mean [both_level_mean $latencies]
      set error [expr {abs([lane_arrival $pin] - $mean)}]
      if {$error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    replace_cell [get_cells [$buffer getName]] [get_lib_cells $best]
    lappend sized [format "%s %s, %.1f ps from the mean" [$buffer getName] $best $best_error]
  }
  puts "lane clock buffers:\n  [join $sized "\n  "]"
}

# Early port registers on the extracted wires
# The port budgets count from the mean arrival of both levels, and sign-off held one port register,
# 28 ps before that mean in the flow and 35.5 ps before it flat, to 35.45 ps (run top2-signoff8). In the
# functional pass each core port register earlier than the mean by more than port_register_aim gets a
# buffer of its own at its clock pin, of the size in early_port_buffers that brings it nearest the mean.
if {$mode eq "func"} {
  set latencies [register_latencies core_clk SS]
  set mean [both_level_mean $latencies]
  set delayed {}
  foreach pin [port_registers] {
    if {![dict exists $latencies $pin] || [dict get $latencies $pin] >= $mean - $port_register_aim} continue
    set before [dict get $latencies $pin]
    set buffer [insert_buffer -buffer_cell [lindex $early_port_buffers 0] -load_pins $pin -buffer_name early_port \
      -net_name early_port]
    set best ""
    set best_error 1e9
    foreach size $early_port_buffers {
      replace_cell [get_cells [$buffer getName]] [get_lib_cells $size]
      set error [expr {abs([pin_latency [get_pins $pin] core_clk SS] - $mean)}]
      if {$error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    replace_cell [get_cells [$buffer getName]] [get_lib_cells $best]
    lappend delayed [format "%s %.1f ps before the mean, %s, now %.1f ps from it" $pin [expr {$mean - $before}] $best \
      [expr {[pin_latency [get_pins $pin] core_clk SS] - $mean}]]
  }
  puts "early port registers: mean of both levels [format %.1f $mean] ps at SS, [llength $delayed] delayed\n  [join $delayed "\n  "]"

  # Late port registers. The port skew limit is 5% of the period, and the flow's mean reads about 8 ps
  # below sign-off's while its latencies read about 4 ps below (run top2-signoff11 held u_request.rq_wr
  # 39.1 ps after the mean). A leaf buffer whose every register is a port register later than the mean
  # by more than the limit takes the size that brings them nearest the mean. Nothing else moves
  # earlier, since an earlier capture takes time from the paths that end there.
  set port_register_late_limit 35.45
  set late_leaf_buffers {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set late {}
  foreach pin [port_registers] {
    if {[dict exists $latencies $pin] && [dict get $latencies $pin] > $mean + $port_register_late_limit} {
      lappend late $pin
    }
  }
  set block [ord::get_db_block]
  set resized {}
  set seen {}
  foreach pin $late {
    set leaf [net_driver [[[$block findInst [get_full_name [[get_pins $pin] instance]]] findITerm CLK] getNet]]
    if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]] || [$leaf getName] in $seen} continue
    lappend seen [$leaf getName]
    set sinks [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    if {[llength [lmap sink $sinks { expr {$sink in $late ? [continue] : $sink} }]]} continue
    set best ""
    set best_error 1e9
    foreach size $late_leaf_buffers {
      replace_cell [get_cells [$leaf getName]] [get_lib_cells $size]
      set error [expr {abs([mean [lmap sink $sinks { pin_latency [get_pins $sink] core_clk SS }]] - $mean)}]
      if {$error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    replace_cell [get_cells [$leaf getName]] [get_lib_cells $best]
    lappend resized [format "%s %s, %d registers, now %.1f ps from the mean" [$leaf getName] $best [llength $sinks] $best_error]
  }
  puts "late port registers: [llength $late] over [format %.2f $port_register_late_limit] ps, [llength $resized] leaves resized\n  [join $resized "\n  "]"

  # Late branches. The plan holds the clock's latest sink to 380 ps, and routing leaves a few of the
  # top's branches later than that. A tree buffer above registers later than late_branch_aim takes the
  # next stronger size where that brings its latest register earlier by late_branch_gain, first at the
  # leaves and then one level higher each round, up to late_branch_levels, and then once more.
  set upsized {}
  for {set round 0} {$round < $late_branch_rounds} {incr round} {
    set latencies [register_latencies core_clk SS]
    set drivers {}
    foreach {pin latency} $latencies {
      if {$latency <= $late_branch_aim} continue
      set driver [net_driver [[[$block findInst [get_full_name [[get_pins $pin] instance]]] findITerm CLK] getNet]]
      for {set level 0} {$level < $round % $late_branch_levels && $driver ne ""} {incr level} {
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        set driver [expr {$input eq "NULL" ? "" : [net_driver [$input getNet]]}]
      }
      if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        dict lappend drivers [$driver getName] $pin
      }
    }
    dict for {name pins} $drivers {
      set master [[[$block findInst $name] getMaster] getName]
      set step [lsearch -exact $late_branch_buffers $master]
      if {$step < 0 || $step == [llength $late_branch_buffers] - 1} continue
      set before [tcl::mathfunc::max {*}[lmap pin $pins { pin_latency [get_pins $pin] core_clk SS }]]
      set stronger [lindex $late_branch_buffers [expr {$step + 1}]]
      replace_cell [get_cells $name] [get_lib_cells $stronger]
      set after [tcl::mathfunc::max {*}[lmap pin $pins { pin_latency [get_pins $pin] core_clk SS }]]
      if {$after > $before - $late_branch_gain} {
        replace_cell [get_cells $name] [get_lib_cells $master]
        continue
      }
      lappend upsized [format "%s %s to %s, %d late registers, latest %.1f to %.1f ps" $name $master $stronger \
        [llength $pins] $before $after]
    }
  }
  puts "late branches: [llength $upsized] buffers upsized\n  [join $upsized "\n  "]"
}

# Slew and load first, with scan_en and test_mode free. Under the modes' case analysis their trees
# carry no transition, so no repair sees a long scan_en branch, while sign-off times its slew. The
# mode's constraints are then read again as before.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
read_sdc constraints/iowaite_ime_$mode.sdc
set_propagated_clock [all_clocks]

# Shift repair makes no cell smaller or slower: the functional pass has timed them all, and a shift
# pass that sized down eight cells of the core reset's tree left fe_rsp_valid 3.6 ps short at func SS
set setup_options [eco_repair_options setup]
if {$mode eq "shift"} {
  lappend setup_options -skip_size_down -skip_vt_swap
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_options
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin {*}[eco_repair_options hold]

# Ends that still miss hold get a delay cell at their pin, one round at a time
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
  set stragglers [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $stragglers]} break
  foreach path_end $stragglers {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} continue
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_full_name $pin] -buffer_name eco_hold -net_name eco_hold
  }
}

# Legalization moves only the new and resized cells, the lanes' chain buffers among them
set resized_chain {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend resized_chain $inst
  }
}
set standing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
foreach inst $resized_chain {
  $inst setPlacementStatus FIRM
}

# New nets, and nets whose pins changed or whose cells moved or changed size, are routed again
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
      set changed 1
    }
  }
  if {$changed && ![$net isSpecial]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco $mode: $added cells added, $rerouted nets routed again"

# Decaps and fillers go back before the route, as in the routing stage
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

global_route -end_incremental
set clock_nets [lmap net [$block getNets] { expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]} }]
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $reports/eco_drc.rpt -verbose 1 {*}[first_route_options $clock_nets]
set wiring_faults [close_routes]

# In the functional pass, repair again on the extracted wires of that route, rounds of repair, routing
# and extraction, since the repairs above stand on the wires from before their own changes and leave
# cells where they are. Fillers are taken out for it and put back, and the route then closes round them.
if {$mode eq "func"} {
  remove_fillers
  repair_on_routes $platform_dir/rcx_patterns.rules $eco_setup_margin $eco_hold_margin \
    [lindex [split $signal_layers -] 0] [lindex [split $signal_layers -] 1] [first_route_options $clock_nets]
  filler_placement [concat $decap_cells $filler_cells]
  global_connect
  check_placement
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $reports/eco_drc.rpt -verbose 1 {*}[first_route_options $clock_nets]
  set wiring_faults [close_routes]
  set added [llength [lmap inst [$block getInsts] {
    expr {[dict exists $masters [$inst getName]] || [[$inst getMaster] getName] in $physical_cells ? [continue] : $inst}
  }]]
}
set violations [detailed_route_num_drvs]

# Port names on inner nets
# A lane's scan output net keeps the name of the port that the scan stitch moved behind the top's
# flops, and a reader of the DEF then joins it to that port, giving the port two drivers. It takes a
# name of its own.
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    $named rename "[string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]_lane"
  }
}

write_db $out/eco_$mode.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v

# Reports on the new extraction, which the mode reports of the last pass read as well
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $out/final.spef
}
report_clock_tree $reports/eco_${mode}_clocks.txt
report_two_levels $reports/eco_${mode}_levels.txt
set summary [open $reports/eco_summary.txt w]
puts $summary "last pass $mode"
puts $summary "cells added $added"
puts $summary "nets routed again $rerouted"
puts $summary "router violations $violations"
puts $summary "wiring faults $wiring_faults"
puts $summary "antenna violations [check_antennas]"
puts $summary "fully routed [fully_routed]"
close $summary
