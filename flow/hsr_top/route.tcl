# The band's met3 at the ends of the row is left whole for the bus. The band
# reaches a row above the highest pass-through pin of the partitions.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set west_part [[$block findInst u_part0] getBBox]
set east_part [[$block findInst u_part3] getBBox]
set band_high 0
foreach iterm [[$block findInst u_part0] getITerms] {
  if {[string match pt_in* [[$iterm getMTerm] getName]]} {
    set band_high [expr {max($band_high, [[$iterm getBBox] yMax])}]
  }
}
set band_top [expr {$band_high + $row_height}]
foreach {left right} [list [$core xMin] [$west_part xMin] [$east_part xMax] [$core xMax]] {
  set_global_routing_region_adjustment \
    [list [flow::um $left] [flow::um [$core yMin]] [flow::um $right] [flow::um $band_top]] \
    -layer met3 -adjustment 0.0
}
