# Timing view of the routed block at one corner: a Liberty model and the extracted SPEF
# Each corner is written in a session of its own, since with several corners loaded every model takes
# the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source flow/setup.tcl
source $::env(VIEWS_HOOKS)
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set name [string tolower $corner]
file mkdir $views

read_db $out/final.odb
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules
write_spef $views/iowaite_ime_$name.spef

# Functional constraints without the boundary driver, which would count in every arc of the model
set ::boundary_driver 0
set ::clock_tree_built 1
read_sdc constraints/iowaite_ime_func.sdc
set_propagated_clock [all_clocks]

# The model carries the block's OCV (the constraints' 5% on cells and wires), so the chip times the
# block's arcs without a derate of its own. The checks of the inputs with a port budget are held to
# the block's own timing.
set budget_inputs [get_ports {fe_* sched_* reg_req reg_write reg_addr* reg_wdata*} -filter "direction == input"]
write_block_model iowaite_ime iowaite_ime_$name $views/iowaite_ime_$name.lib 1.05 0.95 $budget_inputs
