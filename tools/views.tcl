# Hand-off view steps that need laypnr's own behaviour in mind. flow/views_timing.tcl calls this proc,
# so that another layout tool needs only its own version of this file.

# Timing model of the block at the one corner loaded, with the OCV of the constraints in every arc.
# laypnr's model writer applies set_timing_derate to the setup, hold, pulse-width and period checks but
# leaves the clock-to-output arcs at their nominal delay, so we scale those tables by the late derate, and
# the early arcs (the groups with an sdf_cond) by the early derate. A clock-to-output path is made of
# cells and wires that carry the same derate, so the scaled table equals the derated path. Transitions
# and the clock-tree paths stay nominal.
proc write_block_model {cell library file late early} {
  write_timing_model -library_name $library -cell_name $cell $file.nominal

  set input [open $file.nominal]
  set output [open $file w]
  set edge 0
  set early_arc 0
  set factor 1.0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*timing\(\) \{} $line]} {
      set edge 0
      set early_arc 0
    } elseif {[regexp {timing_type : (rising|falling)_edge;} $line]} {
      set edge 1
    } elseif {[regexp {sdf_cond :} $line]} {
      set early_arc 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set factor [expr {!$edge ? 1.0 : $early_arc ? $early : $late}]
    } elseif {[regexp {^\s*(rise|fall)_transition\(|^\s*\}} $line]} {
      set factor 1.0
    } elseif {$factor != 1.0 && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
      set scaled [lmap number [split $numbers ,] { format %.2f [expr {$number * $factor}] }]
      set line $head[join $scaled ,]$tail
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $file.nominal
}
