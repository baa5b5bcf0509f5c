# Abstract of the routed two-lane top: each layer that it uses (M1 to M7, the lanes' too) is blocked over
# the whole outline, and M8 and M9 stay free for the chip grid
source flow/top2/setup.tcl
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
file mkdir $views

read_db $out/final.odb
write_abstract_lef -bloat_occupied_layers $views/$::env(VIEW_NAME).lef
