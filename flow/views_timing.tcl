# Timing view of the routed block at one corner: a Liberty model and the extracted SPEF
# Each corner is written in a session of its own, since with several corners loaded every model takes
# the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source flow/setup.tcl
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set name [string tolower $corner]
file mkdir $views

read_db $out/final.odb
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules
write_spef $views/iowaite_ime_$name.spef

# Constraints without the boundary driver
set ::boundary_driver 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name iowaite_ime_$name -cell_name iowaite_ime $views/iowaite_ime_$name.lib
