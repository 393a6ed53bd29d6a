# Spare islands of the grade partition (Specification, section Spare cells):
# a 4 x 4 grid over the rows above the pass-through band, found from the
# core, the rows and the band's placement blockage.
set block [ord::get_db_block]
set core [$block getCoreArea]
set bands [flow::spare_band_boxes]
if {[llength $bands] != 1} {
  flow::fail "spares: expected one pass-through band blockage, found [llength $bands]"
}
lassign [lindex $bands 0] - - - band_top
set height [[[lindex [$block getRows] 0] getSite] getHeight]

# centres of the lowest and highest rows above the band, cut into four spans
# of rows; each island sits on the middle row of its span
set low [expr {$band_top + $height / 2}]
set high [expr {[$core yMax] - $height / 2}]
set islands {}
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  flow::fail "spares: clk has no net"
}
set avoid [concat $bands [flow::spare_fence_boxes] [flow::spare_hard_boxes]]
lassign [flow::spare_half_size] hx hy
for {set j 0} {$j < 4} {incr j} {
  for {set i 0} {$i < 4} {incr i} {
    set x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * (2 * $i + 1) / 8}]
    set y [expr {$low + ($high - $low) * (2 * $j + 1) / 8}]
    lassign [flow::spare_clear_point $x $y $hx $hy $avoid 0] x y
    lappend islands [list [format i%d%d $j $i] $x $y [$clock_net getName]]
  }
}
flow::spare_islands $islands
