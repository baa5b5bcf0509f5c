# Timing views of the two-lane top: the block's own, then the lane's at each corner
source flow/setup.tcl
source flow/top2/settings.tcl

foreach corner $timing_corners {
  set scope [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scope $lane_views/${lane_block}_${corner}.lib
}
