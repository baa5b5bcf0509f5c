# Worst slack through each data pin of the lane copies, with the lanes as their models or flat
set check_name boundary-timing
source scripts/levels.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set way $::env(BOUNDARY_WAY)
set instances $::env(BOUNDARY_INSTANCES)

# Libraries of this corner only, since with several corners loaded every lane model takes the slow
# corner's clock-to-output. In the model way the lanes link to their Liberty views, as at sign-off.
read_corner_libraries $corner
if {$way eq "view"} {
  set model [string map [list "{corner}" $corner] $::env(BOUNDARY_LANE_MODEL)]
  need_file $model "lane model"
  read_liberty $model
}
read_levels
read_level_parasitics
foreach instance $instances {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $instance]]
  set inner [llength [get_cells -quiet [string map {[ \\[ ] \\]} $instance]/*]]
  if {![llength $cell] || ($way eq "view") != ($inner == 0)} {
    say "$instance is not linked as its $way in the top"
    say "CHECK $check_name-$way-$mode-$corner FAIL none -"
    close $report
    exit 1
  }
}

# Constraints of the top, as the flat check reads them
need_file $sdc "constraints"
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derates that the constraints put on the lane models, read back as the timer holds them
write_sdc $::env(CHECK_REPORT).sdc
set stream [open $::env(CHECK_REPORT).sdc]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_timing_derate .*ime_aes_lane} $line]} {
    say "$way $mode $corner: $line"
  }
}
close $stream

# Data pins only: the clock pin is timed by the clock-tree check, and the scan ports carry nothing in
# functional mode
set listing [open $::env(CHECK_REPORT).pins w]
set failures {}
set count 0
foreach instance $instances {
  set pattern [string map {[ \\[ ] \\]} $instance]
  set found 0
  foreach pin [get_pins -quiet $pattern/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {![regexp {^(in_|done_|rst_n$)} $port]} continue
    set slacks {}
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.2f $slack] : "none"}]
    }
    puts $listing [format "%-24s %-18s %-3s %10s %10s" $instance $port \
      [expr {[get_property $pin direction] eq "input" ? "in" : "out"}] {*}$slacks]
    incr found
  }
  if {!$found} {
    lappend failures "no data pins found on $instance"
  }
  incr count $found
}
close $listing
say "$way $mode $corner: $count lane pins timed"

foreach failure $failures {
  say "over: $failure"
}
say [format "CHECK %s-%s-%s-%s %s %d -" $check_name $way $mode $corner [expr {[llength $failures] ? "FAIL" : "PASS"}] $count]
close $report
exit [expr {[llength $failures] > 0}]
