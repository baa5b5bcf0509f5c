# Abstract and netlist of the lane from the database of one stage (VIEW_STAGE, final unless named)
# Every layer that the lane's signals use, M1 to M5, is blocked over the whole outline. On M6 the
# lane has only its supply straps, which are its pins, so the top may route across it on M6 and M7.
source flow/lane/settings.tcl
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
file mkdir $views

read_db $out/$stage.odb
write_verilog -remove_cells $physical_cells $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# The abstract writer blocks every layer with a shape on it, M6 too. Its M6 obstruction goes, so that
# the straps alone stand there.
set lef [open $views/$design.lef]
set lines [split [read $lef] "\n"]
close $lef
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
    set dropping [expr {$layer eq "M6"}]
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
    set dropping 0
  }
  if {!$dropping} {
    lappend kept $line
  }
}
set lef [open $views/$design.lef w]
puts -nonewline $lef [join $kept "\n"]
close $lef
