# Abstract of the routed block and its constraints as the layout reads them
# M1 to M7 are taken whole, since the block routes on all of them. M8 and M9 stay free for the chip.
source flow/setup.tcl
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
file mkdir $views

read_db $out/final.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_for_timing $platform_dir/rcx_patterns.rules
write_sdc $views/iowaite_ime.sdc

write_abstract_lef -bloat_occupied_layers $views/iowaite_ime.lef
