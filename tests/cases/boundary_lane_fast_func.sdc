# Bad input for check2-boundary: the functional constraints with the lane models 10% fast on their arcs
# and their checks, so that the models read better than the lane's own netlist. The check must fail.
#     make check2-boundary TOP2_MODE_SDC=tests/cases/boundary_lane_fast_{mode}.sdc
source constraints/iowaite_ime_func.sdc
set lane_models [get_lib_cells -quiet */ime_aes_lane]
if {[llength $lane_models]} {
  set_timing_derate -early 0.90 -cell_delay $lane_models
  set_timing_derate -late 0.90 -cell_delay $lane_models
  set_timing_derate -late 0.90 -cell_check $lane_models
}
