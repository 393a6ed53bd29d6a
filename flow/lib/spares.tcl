# Spare cells for a metal-only ECO (Specification, section Spare cells).
#
# An island is 16 kit cells placed together at one point, every input tied
# to the island's own tie cell and every output open. Its gates are held
# against repair, resizing and removal. Its two scan flops are working
# registers of their clock domain: the clock from the ungated root net, which
# the tree builder then buffers with them as sinks, the reset tied inactive,
# D tied low, scan enable on the scan enable net. They are stitched into the
# chains with the other flops and are held once the tree is built.
#
# Instances are named spare_ISLAND_KIND_N, the tie cell spare_ISLAND_tie and
# its nets spare_ISLAND_lo and spare_ISLAND_hi.

namespace eval flow {
  # kind, kit cell, count; the order is the packing order
  variable spare_cells {
    ff    sdfrtp_1 2
    mux2  mux2_2   1
    xor2  xor2_2   1
    a21oi a21oi_2  1
    o21ai o21ai_2  1
    nand2 nand2_2  2
    nor2  nor2_2   2
    buf   buf_4    1
    inv   inv_2    4
    tie   conb_1   1
  }
  # the island's rows, around the row of its point
  variable spare_rows {0 1 -1}
}

proc flow::spare_prefix {} {
  return spare_
}

proc flow::is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc flow::spare_master {cell} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL"} {
    flow::fail "kit cell sky130_fd_sc_hd__$cell not found"
  }
  return $master
}

# the rows of the core by their lower edge, each with its occupied spans
proc flow::spare_row_map {} {
  set block [ord::get_db_block]
  set rows [dict create]
  # a row cut by macros has several segments: one entry from the first
  # segment's start to the last one's end, the cuts taken as busy
  set segments [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    dict lappend segments $y [list [$box xMin] [$box xMax] $row]
  }
  dict for {y list} $segments {
    set list [lsort -integer -index 0 $list]
    set busy {}
    for {set k 1} {$k < [llength $list]} {incr k} {
      lappend busy [list [lindex $list [expr {$k - 1}] 1] [lindex $list $k 0]]
    }
    dict set rows $y [list row [lindex $list 0 2] x0 [lindex $list 0 0] x1 [lindex $list end 1] busy $busy]
  }
  # fixed cells (taps, fixed flops) and macros take their spans
  set first [lindex [$block getRows] 0]
  set height [[$first getSite] getHeight]
  set y0 [lindex [lsort -integer [dict keys $rows]] 0]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ne "FIRM" && $status ne "LOCKED" && $status ne "FIXED" && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set k0 [expr {max(0, ([$box yMin] - $y0) / $height)}]
    set k1 [expr {([$box yMax] - 1 - $y0) / $height}]
    for {set k $k0} {$k <= $k1} {incr k} {
      set y [expr {$y0 + $k * $height}]
      if {![dict exists $rows $y]} {
        continue
      }
      set entry [dict get $rows $y]
      dict set entry busy [concat [dict get $entry busy] [list [list [$box xMin] [$box xMax]]]]
      dict set rows $y $entry
    }
  }
  # met2 straps of the grid (not the via landings on the rails) cover the
  # cells' pins, which the placer's check does not allow; island cells keep
  # clear of them
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met2" || [$sbox yMax] - [$sbox yMin] < $height} {
          continue
        }
        set k0 [expr {max(0, ([$sbox yMin] - $y0) / $height)}]
        set k1 [expr {([$sbox yMax] - 1 - $y0) / $height}]
        for {set k $k0} {$k <= $k1} {incr k} {
          set y [expr {$y0 + $k * $height}]
          if {![dict exists $rows $y]} {
            continue
          }
          set entry [dict get $rows $y]
          dict set entry busy [concat [dict get $entry busy] [list [list [$sbox xMin] [$sbox xMax]]]]
          dict set rows $y $entry
        }
      }
    }
  }
  return $rows
}

# first x at or after x that fits width without crossing a busy span
proc flow::spare_fit {spans x width site} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {(($right + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  return $x
}

# last x at or before x that fits width without crossing a busy span
proc flow::spare_fit_left {spans x width site} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {int(floor(double($left - $width) / $site)) * $site}]
        set moved 1
      }
    }
  }
  return $x
}

# Create one island centred on the point (x y, in database units) of the
# row whose lower edge is row_y. clock_net clocks both flops.
proc flow::spare_island {name row_y x clock_net {spare_rows ""}} {
  variable spare_cells
  if {$spare_rows eq ""} {
    set spare_rows $::flow::spare_rows
  }
  set block [ord::get_db_block]
  set rows $::flow::spare_row_spans
  set enable_net [$block findNet $::scan_enable]
  if {$enable_net eq "NULL"} {
    flow::fail "scan enable net $::scan_enable not found"
  }
  set site_row [dict get [dict get $rows $row_y] row]
  set site [[$site_row getSite] getWidth]
  set height [[$site_row getSite] getHeight]

  # the cells, widest first, each to the row that is narrowest so far; a
  # tie cell keeps a site free on each side (npc.2)
  set cells {}
  foreach {kind cell count} $spare_cells {
    for {set n 0} {$n < $count} {incr n} {
      set inst_name [expr {$kind eq "tie" ? "spare_${name}_tie" : "spare_${name}_${kind}_$n"}]
      set master [flow::spare_master $cell]
      set width [expr {[$master getWidth] + ($kind eq "tie" ? 2 * $site : 0)}]
      lappend cells [list $inst_name $kind $master $width]
    }
  }
  set cells [lsort -integer -decreasing -index 3 $cells]
  set row_cells [dict create]
  set row_width [dict create]
  for {set r 0} {$r < [llength $spare_rows]} {incr r} {
    dict set row_cells $r {}
    dict set row_width $r 0
  }
  foreach entry $cells {
    set best 0
    for {set r 1} {$r < [llength $spare_rows]} {incr r} {
      if {[dict get $row_width $r] < [dict get $row_width $best]} {
        set best $r
      }
    }
    dict lappend row_cells $best $entry
    dict incr row_width $best [lindex $entry 3]
  }

  # Each row is packed around the target; where the island's box comes out
  # off the point by more than half a site (taps and straps in the way),
  # the target moves by the offset and the rows are packed again.
  set target $x
  set best_plan ""
  for {set round 0} {$round < 6} {incr round} {
  set plan {}
  set box_x1 ""
  set box_x2 ""
  dict for {row_index entries} $row_cells {
    set y [expr {$row_y + [lindex $spare_rows $row_index] * $height}]
    if {![dict exists $rows $y]} {
      flow::fail "island $name: no row at [flow::um $y] um"
    }
    set row_entry [dict get $rows $y]
    set row [dict get $row_entry row]
    set near [flow::dbu 100]
    set spans {}
    foreach span [dict get $row_entry busy] {
      if {[lindex $span 1] > $x - $near && [lindex $span 0] < $x + $near} {
        lappend spans $span
      }
    }
    set x0 [dict get $row_entry x0]
    set x1 [dict get $row_entry x1]
    set width [dict get $row_width $row_index]
    # The row's widest cell goes at a start site; the others join it one by
    # one on the side that keeps the row centred on the target, skipping
    # busy spans. Of the starts within 30 um, the one whose packed extent
    # is centred nearest the target, with little room lost, wins.
    set first_w [lindex $entries 0 3]
    set ideal [expr {$x0 + round(($target - $first_w / 2.0 - $x0) / $site) * $site}]
    set best ""
    for {set k -65} {$k <= 65} {incr k} {
      set start [expr {$ideal + $k * $site}]
      if {$start < $x0 || $start + $first_w > $x1 || [flow::spare_fit $spans $start $first_w $site] != $start} {
        continue
      }
      set left $start
      set right [expr {$start + $first_w}]
      set at_list [list $start]
      set fits 1
      foreach entry [lrange $entries 1 end] {
        set w [lindex $entry 3]
        set at_right [flow::spare_fit $spans $right $w $site]
        set at_left [flow::spare_fit_left $spans [expr {$left - $w}] $w $site]
        set ok_right [expr {$at_right + $w <= $x1}]
        set ok_left [expr {$at_left >= $x0}]
        if {!$ok_right && !$ok_left} {
          set fits 0
          break
        }
        set centre_right [expr {($left + $at_right + $w) / 2.0}]
        set centre_left [expr {($at_left + $right) / 2.0}]
        if {$ok_right && (!$ok_left || abs($centre_right - $target) <= abs($centre_left - $target))} {
          lappend at_list $at_right
          set right [expr {$at_right + $w}]
        } else {
          lappend at_list $at_left
          set left $at_left
        }
      }
      if {!$fits} {
        continue
      }
      set score [expr {abs(($left + $right) / 2.0 - $target) + 0.25 * ($right - $left - $width)}]
      if {$best eq "" || $score < $best} {
        set best $score
        set best_list $at_list
      }
    }
    if {$best eq ""} {
      flow::fail "island $name finds no room in its row at [flow::um $y] um"
    }
    foreach entry $entries at $best_list {
      lassign $entry inst_name kind master w
      set pad [expr {$kind eq "tie" ? $site : 0}]
      lappend plan [list $inst_name $kind $master [expr {$at + $pad}] $y [$row getOrient]]
      set left [expr {$at + $pad}]
      set right [expr {$left + [$master getWidth]}]
      set box_x1 [expr {$box_x1 eq "" ? $left : min($box_x1, $left)}]
      set box_x2 [expr {$box_x2 eq "" ? $right : max($box_x2, $right)}]
    }
  }
  set offset [expr {($box_x1 + $box_x2) / 2.0 - $x}]
  if {$best_plan eq "" || abs($offset) < abs($best_offset)} {
    set best_plan $plan
    set best_offset $offset
  }
  if {abs($offset) <= $site / 2.0} {
    break
  }
  set target [expr {round($target - $offset)}]
  }
  if {abs($best_offset) > $site / 2.0} {
    puts [format "flow: spares: island %s centred %.2f um off its point" $name [flow::um $best_offset]]
  }

  set lo [odb::dbNet_create $block "spare_${name}_lo"]
  set hi [odb::dbNet_create $block "spare_${name}_hi"]
  set placed {}
  foreach item $best_plan {
    lassign $item inst_name kind master at y orient
    set inst [odb::dbInst_create $block $master $inst_name]
    if {$inst eq "NULL"} {
      flow::fail "instance $inst_name exists already"
    }
    $inst setOrient $orient
    $inst setLocation $at $y
    $inst setPlacementStatus FIRM
    lappend placed [list $inst $kind]
  }

  # ties, clocks and holds
  foreach entry $placed {
    lassign $entry inst kind
    switch -- $kind {
      tie {
        [$inst findITerm LO] connect $lo
        [$inst findITerm HI] connect $hi
        $inst setDoNotTouch 1
      }
      ff {
        [$inst findITerm D] connect $lo
        [$inst findITerm RESET_B] connect $hi
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm CLK] connect $clock_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $lo
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $lo setDoNotTouch 1
  $hi setDoNotTouch 1
  return [llength $placed]
}

# Point to the first clear spot: moved along y, then x, in steps of a row,
# until the island's box (half sizes hx, hy) is clear of every box in avoid
# and inside the core.
proc flow::spare_clear_point {x y hx hy avoid {limit 400}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [flow::dbu 2.72]
  for {set k 0} {$k <= $limit} {incr k} {
    foreach {dx dy} [list 0 [expr {$k * $step}] 0 [expr {-$k * $step}] [expr {$k * $step}] 0 [expr {-$k * $step}] 0] {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {$px - $hx < [$core xMin] || $px + $hx > [$core xMax] || $py - $hy < [$core yMin] || $py + $hy > [$core yMax]} {
        continue
      }
      set clear 1
      foreach box $avoid {
        lassign $box x1 y1 x2 y2
        if {$px - $hx < $x2 && $px + $hx > $x1 && $py - $hy < $y2 && $py + $hy > $y1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $px $py]
      }
    }
  }
  flow::fail "no clear spot for an island near [flow::um $x] [flow::um $y] um"
}

# Islands from a list of {name x y clock_net ?rows?} with x and y in
# database units and rows the island's rows around its centre row (three
# unless given). Each point is snapped to the centre row nearest it. Returns the
# number of cells created.
proc flow::spare_islands {islands} {
  set block [ord::get_db_block]
  set ::flow::spare_row_spans [flow::spare_row_map]
  set row_ys [lsort -integer [dict keys $::flow::spare_row_spans]]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  set report [open [flow::report_file spares.points.rpt] w]
  puts $report "island x_um y_um clock_net"
  foreach island $islands {
    lassign $island name x y clock_net rows
    set net [$block findNet $clock_net]
    if {$net eq "NULL"} {
      flow::fail "clock net $clock_net of island $name not found"
    }
    # the row whose centre is nearest the point, with a row above and below
    set best ""
    foreach row_y [lrange $row_ys 1 end-1] {
      set d [expr {abs($row_y + $height / 2 - $y)}]
      if {$best eq "" || $d < $best_d} {
        set best $row_y
        set best_d $d
      }
    }
    incr count [flow::spare_island $name $best $x $net $rows]
    puts $report [format "%s %.2f %.2f %s" $name [flow::um $x] [flow::um [expr {$best + $height / 2}]] $clock_net]
  }
  close $report
  puts "flow: spares: [llength $islands] islands, $count cells"
  return $count
}

# After the tree is built: the spare flops are held like the gates.
proc flow::spare_hold_flops {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[flow::is_spare $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  if {$held > 0} {
    puts "flow: spares: $held flops held after the tree"
  }
}

# half width and half height of an island in database units, from its cells
# spread over its rows, with two sites a row for taps
proc flow::spare_half_size {} {
  variable spare_cells
  variable spare_rows
  set row [lindex [[ord::get_db_block] getRows] 0]
  set site [[$row getSite] getWidth]
  set total 0
  foreach {kind cell count} $spare_cells {
    incr total [expr {$count * [[flow::spare_master $cell] getWidth]}]
  }
  set rows [llength $spare_rows]
  set hx [expr {($total / $rows + 4 * $site) / 2}]
  set hy [expr {$rows * [[$row getSite] getHeight] / 2}]
  return [list $hx $hy]
}

# the boxes of the fences (regions) and of the partial placement blockages
# (the pass-through bands), in database units
proc flow::spare_fence_boxes {} {
  set boxes {}
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc flow::spare_band_boxes {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# the boxes of the hard placement blockages (the channels between blocks)
proc flow::spare_hard_boxes {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
