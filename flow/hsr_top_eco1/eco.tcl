# The signature unit is placed beside the merger's FIFO fence, west of it
# and above the boundary register columns of u_part3. No new cell goes into
# the east strip, which held the FIFO in an early top until its router
# tracks overflowed, and whose start cells are all locked.
set fifo [$block findRegion merger_fifo]
if {$fifo eq "NULL"} {
  flow::fail "the start database has no merger_fifo region"
}
set fifo_box [lindex [$fifo getBoundaries] 0]
set fifo_west [flow::um [$fifo_box xMin]]
set fifo_south [flow::um [$fifo_box yMin]]
set eco_box [list [expr {$fifo_west - 2.0 - $eco_box_width}] $fifo_south [expr {$fifo_west - 2.0}] \
  [expr {$fifo_south + $eco_box_height}]]

set east_part [[$block findInst u_part3] getBBox]
set core [$block getCoreArea]
set eco_keep_out [list [flow::um [$east_part xMax]] [flow::um [$core yMin]] [flow::um [$core xMax]] [flow::um [$core yMax]]]
puts "eco: unit box $eco_box um, no new cell east of [lindex $eco_keep_out 0] um"
