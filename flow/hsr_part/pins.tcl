set die [[ord::get_db_block] getDieArea]
set die_width [flow::um [$die dx]]
set edge_margin 12.0

# pass-through on the tracks that the floorplan chose, bit 0 lowest, at
# exactly the same heights on both edges
foreach in_port [flow::bus_ports pt_in] out_port [flow::bus_ports pt_out] y $pt_tracks {
  if {$in_port eq ""} {
    break
  }
  if {$out_port eq "" || $y eq "" || [flow::um $y] > $band_top - 1.0} {
    flow::fail "pass-through pins do not fit in the band"
  }
  flow::take_track met3 west $y
  flow::take_track met3 east $y
  flow::put_pin $in_port west met3 $y
  flow::put_pin $out_port east met3 $y
}

# Each chain owns one eighth of the width, entered at its west side and
# left at its east side.
set span [expr {$die_width - 2 * $edge_margin}]
set scan_chains [dict get $scan_clocks clk]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set column [expr {$edge_margin + $chain * $span / $scan_chains}]
  foreach port [list [format $scan_in_format $chain] [format $scan_out_format $chain]] share {0.3 0.7} {
    set x [flow::dbu [expr {$column + $share * $span / $scan_chains}]]
    flow::put_pin $port north met2 [flow::nearest_free_track met2 north $x 2]
  }
}

# The broadcast pins face the top's broadcast registers over the west
# three quarters, and the drain pins sit at the east end, on the merger's
# way to the east edge. Clock, reset and test pins lie between them.
set north_ports [concat bc_valid bc_start bc_end [flow::bus_ports bc_data] \
  [flow::bus_ports part_index] rst_n clk scan_mode scan_en \
  dr_pull dr_valid [flow::bus_ports dr_data]]
flow::spread_pins $north_ports north met2 $edge_margin [expr {$die_width - $edge_margin}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  flow::fail "ports without a pin: $unplaced"
}
