# the band's met3 at the ends of the row is left whole for the bus
set block [ord::get_db_block]
foreach name {pass_west pass_east} {
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  set_global_routing_region_adjustment \
    [list [flow::um [$box xMin]] [flow::um [$box yMin]] [flow::um [$box xMax]] [flow::um [$box yMax]]] \
    -layer met3 -adjustment 0.0
}
