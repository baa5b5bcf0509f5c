# Abstract and netlist of the lane from the database of one stage (VIEW_STAGE, final unless named)
# Every layer that the lane uses, M1 to M6, is blocked over the whole outline, and M7 and above stay
# free for the top's grid.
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
