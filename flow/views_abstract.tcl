# Abstract of the routed block
# Each layer that the block uses (M1 to M7) is blocked over the whole outline, and M8 and M9 stay free
# for the chip grid.
source flow/setup.tcl
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
file mkdir $views

read_db $out/final.odb
write_abstract_lef -bloat_occupied_layers $views/iowaite_ime.lef
