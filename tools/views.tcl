# Hand-off view steps that need laypnr's own behaviour in mind. flow/views_timing.tcl calls this proc,
# so that another layout tool needs only its own version of this file.

# Timing model of the block at the one corner loaded, with the OCV of the constraints in every arc and
# the checks of the named inputs held to the block's own timing. Two faults of laypnr's model writer
# are mended here.
#
# It applies set_timing_derate to the setup, hold, pulse-width and period checks but leaves the
# clock-to-output arcs at their nominal delay. We scale those tables by the late derate, and the early
# arcs (the groups with an sdf_cond) by the early derate. A clock-to-output path is made of cells and
# wires that carry the same derate, so the scaled table equals the derated path. Transitions and the
# clock-tree paths stay nominal.
#
# It follows no arc from one output of a cell to another, such as the full adder's CON to SN, so an
# input whose worst path passes such an arc gets a check that is too short (fe_req_valid's setup by
# 7.2 ps at SS). We time each named input in this session, where the model is written with no driver
# and no transition at the ports, which is the first entry of every table, and raise the setup or hold
# tables of that input by what they fall short of the block's own figure. Nothing is lowered.
proc write_block_model {cell library file late early inputs} {
  write_timing_model -library_name $library -cell_name $cell $file.nominal

  # The block's own checks at the ports, taken without uncertainty, which the model leaves out
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set needed {}
  foreach port $inputs {
    foreach {side kind} {max setup min hold} {
      set worst ""
      foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }
      if {$worst eq ""} continue
      set arrival [get_property [lindex [get_property $worst points] 0] arrival]
      set slack [get_property $worst slack]
      set clock [get_name [get_property $worst endpoint_clock]]
      if {$kind eq "setup"} {
        set check [expr {[get_property [get_clocks $clock] period] - $arrival - $slack}]
      } else {
        set check [expr {$arrival - $slack}]
      }
      dict set needed [list [get_full_name $port] ${kind}_rising $clock] $check
    }
  }

  set input [open $file.nominal]
  set lines [split [string trimright [read $input] \n] \n]
  close $input

  # First pass: the first entry of each check table of the named inputs, and what it must be raised by
  set pin ""
  set found {}
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set group [list $pin "" ""]
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
      lset group 2 $related
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      lset group 1 $type
    } elseif {[regexp {^\s*values\("([^,"]+)} $line -> first] && [dict exists $needed $group]} {
      if {![dict exists $found $group] || $first > [dict get $found $group]} {
        dict set found $group $first
      }
    }
  }
  set raise {}
  dict for {group first} $found {
    set short [expr {[dict get $needed $group] - $first}]
    if {$short > 0.005} {
      dict set raise $group $short
      puts "model check raised: [join $group] by [format %.2f $short] ps"
    }
  }

  # Second pass: scaled clock-to-output tables and raised checks
  set output [open $file w]
  set edge 0
  set early_arc 0
  set scale 1.0
  set offset 0.0
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set group [list $pin "" ""]
      set edge 0
      set early_arc 0
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
      lset group 2 $related
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      lset group 1 $type
      set edge [regexp {^(rising|falling)_edge$} $type]
    } elseif {[regexp {sdf_cond :} $line]} {
      set early_arc 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set scale [expr {!$edge ? 1.0 : $early_arc ? $early : $late}]
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line] && [dict exists $raise $group]} {
      set offset [dict get $raise $group]
    } elseif {[regexp {^\s*(rise|fall)_transition\(|^\s*\}} $line]} {
      set scale 1.0
      set offset 0.0
    } elseif {($scale != 1.0 || $offset != 0.0) && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
      set changed [lmap number [split $numbers ,] { format %.2f [expr {$number * $scale + $offset}] }]
      set line $head[join $changed ,]$tail
    }
    puts $output $line
  }
  close $output
  file delete $file.nominal
}
