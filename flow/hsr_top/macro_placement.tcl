proc find_instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow::fail "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# partitions west to east, all R0
for {set index 0} {$index < 4} {incr index} {
  set inst [find_instance u_part$index]
  set x [expr {$part_x0 + $index * $part_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $part_y0] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# SRAMs in MX, write pins north and read data south
for {set index 0} {$index < 4} {incr index} {
  set inst [find_instance "u_store?u_sram$index?u_macro"]
  set left [expr {$edge_x + $sram_gap / 2.0 + $index * ($sram_width + $sram_gap)}]
  set x [expr {round($left / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] -orientation MX -exact
  $inst setPlacementStatus FIRM
}
