# M7 over the lanes carries the grid only: a routing blockage on each layer of lane_blocked_layers over
# every lane, made after the grid so that the straps still cross

proc block_lane_layers {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_block} continue
    set box [$inst getBBox]
    foreach name $::lane_blocked_layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  puts "lane blockages: $count on $::lane_blocked_layers"
}
