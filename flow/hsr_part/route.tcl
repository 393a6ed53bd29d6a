# the band's met3 is left whole for the bus, which runs on its tracks
set core [[ord::get_db_block] getCoreArea]
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set band_top [expr {[$core yMin] + $pt_band_rows * $row_height}]
set_global_routing_region_adjustment \
  [list [flow::um [$core xMin]] [flow::um [$core yMin]] [flow::um [$core xMax]] [flow::um $band_top]] \
  -layer met3 -adjustment 0.0
