# Spare islands of the grade top (Specification, section Spare cells), found
# from the floorplan's own objects: the partitions and SRAMs (block
# instances), the fences (regions), the pass-through bands (partial
# placement blockages) and the channels (hard blockages), and for the two islands beside the register-port
# bridge, its flops as globally placed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set parts {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[string match sky130_sram_* $master]} {
    lappend srams $entry
  } else {
    lappend parts $entry
  }
}
if {[llength $parts] != 4 || [llength $srams] != 4} {
  flow::fail "spares: expected 4 partitions and 4 SRAMs, found [llength $parts] and [llength $srams]"
}
set parts [lsort -integer -index 0 $parts]
set srams [lsort -integer -index 0 $srams]
set part_top 0
foreach box $parts {
  set part_top [expr {max($part_top, [lindex $box 3])}]
}
set sram_bottom [$core yMax]
set sram_top 0
foreach box $srams {
  set sram_bottom [expr {min($sram_bottom, [lindex $box 1])}]
  set sram_top [expr {max($sram_top, [lindex $box 3])}]
}
set bands [flow::spare_band_boxes]
if {[llength $bands] != 2} {
  flow::fail "spares: expected two pass-through band blockages, found [llength $bands]"
}
set bands [lsort -integer -index 0 $bands]

lassign [flow::spare_half_size] hx hy
set margin [flow::dbu 2.0]
set avoid [concat $bands [flow::spare_fence_boxes] [flow::spare_hard_boxes]]
foreach box [concat $parts $srams] {
  lassign $box x1 y1 x2 y2
  lappend avoid [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

set islands {}
set clk_net [[$block findBTerm clk] getNet]
set cfg_net [[$block findBTerm cfg_clk] getNet]
if {$clk_net eq "NULL" || $cfg_net eq "NULL"} {
  flow::fail "spares: clk or cfg_clk has no net"
}

# an island at the first clear spot near x y; later islands keep clear of it
proc add_island {name x y net {rows ""}} {
  set hx $::hx
  set hy $::hy
  if {$rows ne ""} {
    set hx [expr {$hx * 3 / [llength $rows]}]
    set hy [expr {$hy * [llength $rows] / 3}]
  }
  lassign [flow::spare_clear_point $x $y $hx $hy $::avoid] px py
  if {abs($px - $x) + abs($py - $y) > 0} {
    puts [format "spares: island %s moved from %.1f %.1f to %.1f %.1f um, clear of fences, bands and blocks" \
      $name [flow::um $x] [flow::um $y] [flow::um $px] [flow::um $py]]
  }
  lappend ::islands [list $name $px $py [$net getName] $rows]
  lappend ::avoid [list [expr {$px - $hx - $::margin}] [expr {$py - $hy - $::margin}] \
    [expr {$px + $hx + $::margin}] [expr {$py + $hy + $::margin}]]
}

# rows along the strips: the control strip's two rows 50 um in from its
# edges, the loader strip's row on its middle; 9 islands a row, so that the
# pitch (255 um) with the strip's depth keeps every cell within 200 um
set per_row 9
set width [expr {[$core xMax] - [$core xMin]}]
set rows [list a [expr {$part_top + [flow::dbu 50]}] b [expr {$sram_bottom - [flow::dbu 50]}] \
  l [expr {($sram_top + [$core yMax]) / 2}]]
foreach {row y} $rows {
  for {set i 0} {$i < $per_row} {incr i} {
    add_island [format %s%d $row $i] [expr {[$core xMin] + $width * (2 * $i + 1) / (2 * $per_row)}] $y $clk_net
  }
}

# two islands in each gap of the SRAM row, at a quarter and three quarters
# of the SRAMs' height (one in the middle leaves the gap's ends 200 um away
# in wire length), the outer gaps to the core's edges included, where the
# repeaters of the SRAMs' side pins lie; in five rows where a gap is
# narrower than 60 um
set edges [list [$core xMin]]
foreach box $srams {
  lappend edges [lindex $box 0] [lindex $box 2]
}
lappend edges [$core xMax]
set gap 0
foreach {left right} $edges {
  set rows [expr {$right - $left < [flow::dbu 60] ? {0 1 -1 2 -2} : ""}]
  if {$right - $left >= 2 * ($hx * 3 / 5 + $margin)} {
    foreach part {0 1} {
      add_island g$gap$part [expr {($left + $right) / 2}] [expr {$sram_bottom + ($sram_top - $sram_bottom) * (2 * $part + 1) / 4}] $clk_net $rows
    }
  }
  incr gap
}

# the edge stages: one island just above each pass-through band, one 50 um
# below the partitions' top (moved clear of the merger's output fence in
# the east stage), since the stages are 310 um tall above their bands
set west_band [lindex $bands 0]
set east_band [lindex $bands 1]
set west_x [expr {([$core xMin] + [lindex $parts 0 0]) / 2}]
set east_x [expr {([lindex $parts end 2] + [$core xMax]) / 2}]
foreach {side x band} [list w $west_x $west_band e $east_x $east_band] {
  add_island ${side}0 $x [expr {[lindex $band 3] + $hy + $margin}] $clk_net
  add_island ${side}2 $x [expr {$part_top - [flow::dbu 50]}] $clk_net
  # a third between them where they stand over 200 um apart
  set low [lindex $islands end-1 2]
  set high [lindex $islands end 2]
  if {$high - $low > [flow::dbu 200]} {
    add_island ${side}1 $x [expr {($low + $high) / 2}] $clk_net
  }
}

# beside the register-port bridge: the register-port island at the mean of
# the bridge's cfg_clk flops in the strip of the cfg_clk pin, the core-side
# island at the mean of its core-clock flops in the strip that holds most of
# them (the bridge's flops of each clock are spread over two strips)
proc strip_of {y} {
  if {$y < $::sram_bottom} {
    return control
  } elseif {$y > $::sram_top} {
    return loader
  }
  return gaps
}
lassign [flow::bterm_center [$block findBTerm cfg_clk]] - cfg_pin_y
foreach {name root net} [list rp cfg_clk $cfg_net rc clk $clk_net] {
  set by_strip [dict create]
  foreach inst [$block getInsts] {
    if {![string match u_cfg_bridge* [$inst getName]] || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {[string match *dlclkp* [[$inst getMaster] getName]] || [flow::clock_root $inst] ne $root} {
      continue
    }
    lassign [flow::inst_center $inst] x y
    dict lappend by_strip [strip_of $y] [list $x $y]
  }
  if {[dict size $by_strip] == 0} {
    flow::fail "spares: no $root flop in u_cfg_bridge"
  }
  if {$name eq "rp"} {
    set strip [strip_of $cfg_pin_y]
  } else {
    set strip ""
    dict for {key points} $by_strip {
      if {$strip eq "" || [llength $points] > [llength [dict get $by_strip $strip]]} {
        set strip $key
      }
    }
  }
  if {![dict exists $by_strip $strip]} {
    flow::fail "spares: no $root flop of u_cfg_bridge in the $strip strip"
  }
  set sx 0
  set sy 0
  set points [dict get $by_strip $strip]
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  puts "spares: island $name beside [llength $points] $root flops of u_cfg_bridge in the $strip strip"
  add_island $name [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}] $net
}
flow::spare_islands $islands
