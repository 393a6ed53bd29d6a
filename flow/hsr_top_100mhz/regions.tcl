# Names are compared without the escapes that the netlist may carry.
proc instances_matching {patterns {except {}}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set excluded 0
    foreach pattern $except {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {$found == {}} {
    flow::fail "no cell matches $patterns"
  }
  return $found
}

proc make_region {name box members} {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [flow::dbu $x1] [flow::dbu $y1] \
    [flow::dbu $x2] [flow::dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  if {![string match part_boundary* $name]} {
    puts [format "region %s: %d cells in %.1f x %.1f um" $name [llength $members] \
      [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  }
}

# partition pin that a register drives or takes, or "" if none
proc partition_pin_x {inst part} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $part} {
        set box [$other getBBox]
        return [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return ""
}

# Each partition's boundary registers are fenced in columns of at most
# 30 um of pin span, from 18 to 58 um above the partition, so that every
# register lies 20 to 60 um from the pin that it drives or takes.
set column_span 30.0
set column_low [expr {$part_top + 18}]
set column_high [expr {$part_top + 58}]
for {set index 0} {$index < 4} {incr index} {
  set part [$block findInst u_part$index]
  set registers {}
  set gates {}
  foreach kind {part_bcast part_drain part_reset} {
    foreach inst [instances_matching [list "*$kind\\\[$index\\\]*" "*${kind}_n\\\[$index\\\]*"]] {
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
        continue
      }
      set x [partition_pin_x $inst $part]
      if {$x eq ""} {
        flow::fail "[$inst getName] is not wired to u_part$index"
      }
      lappend registers [list $x $inst]
    }
  }

  # The clock gates of these registers match the names too, but reach the
  # partition by no net of their own. Each joins the columns at the mean pin
  # position of the registers that it clocks. Left free, the four broadcast
  # gates were placed beside their shared enable in the sequencer, and once
  # the clock tree was built they stood over their partitions, 1,600 um
  # apart on an enable net repaired for its placed length (6.3 ns of slew at
  # ss).
  foreach gate $gates {
    set clocked [dict create]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      dict set clocked [$iterm getInst] 1
    }
    set sum 0.0
    set count 0
    foreach entry $registers {
      if {[dict exists $clocked [lindex $entry 1]]} {
        set sum [expr {$sum + [lindex $entry 0]}]
        incr count
      }
    }
    if {$count == 0} {
      flow::fail "[$gate getName] clocks no boundary register of u_part$index"
    }
    lappend registers [list [expr {$sum / $count}] $gate]
  }
  set registers [lsort -real -index 0 $registers]

  # columns of registers, split where the pin span would pass the limit
  set columns {}
  set column {}
  set first ""
  foreach entry $registers {
    lassign $entry x inst
    if {$first ne "" && $x - $first > $column_span} {
      lappend columns $column
      set column {}
      set first ""
    }
    if {$first eq ""} {
      set first $x
    }
    lappend column $entry
  }
  lappend columns $column

  # boxes between neighbouring columns, the outer ones half a span wide
  set x0 [expr {$part_x0 + $index * $part_pitch}]
  set half [expr {$column_span / 2.0}]
  set left [expr {max($x0, round(([lindex $registers 0 0] - $half) / $site_width) * $site_width)}]
  set right_end [expr {min($x0 + $part_width, round(([lindex $registers end 0] + $half) / $site_width) * $site_width)}]
  set count [llength $columns]
  for {set number 0} {$number < $count} {incr number} {
    set members {}
    foreach entry [lindex $columns $number] {
      lappend members [lindex $entry 1]
    }
    if {$number + 1 < $count} {
      set last [lindex [lindex $columns $number] end 0]
      set next [lindex [lindex $columns [expr {$number + 1}]] 0 0]
      set right [expr {round(($last + $next) / 2.0 / $site_width) * $site_width}]
    } else {
      set right $right_end
    }
    make_region part_boundary${index}_$number [list $left $column_low $right $column_high] $members
    set left $right
  }
  puts [format "regions part_boundary%d: %d registers in %d columns" $index [llength $registers] $count]
}

# rows of the pass-through band, from the outer partitions' bus pins
set band_high 0
foreach iterm [[$block findInst u_part0] getITerms] {
  if {[string match pt_in* [[$iterm getMTerm] getName]]} {
    set band_high [expr {max($band_high, [flow::um [[$iterm getBBox] yMax]])}]
  }
}
set band_bottom $part_y0
set band_top [expr {$part_y0 + [snap_up [expr {$band_high + 1.0 - $part_y0}] $row_height]}]

# logic fed by the given cells alone, directly or through other such logic
proc logic_fed_by {sources candidates} {
  set fed [dict create]
  foreach inst $sources {
    dict set fed $inst 1
  }
  set found {}
  set growing 1
  while {$growing} {
    set growing 0
    foreach inst $candidates {
      if {[dict exists $fed $inst] || [[$inst getMaster] isSequential]} {
        continue
      }
      set inputs 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr inputs
        set driver ""
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
        }
        if {$driver eq "" || ![dict exists $fed $driver]} {
          set outside 1
        }
      }
      if {$inputs > 0 && !$outside} {
        dict set fed $inst 1
        lappend found $inst
        set growing 1
      }
    }
  }
  return $found
}

proc partition_pin_y {inst_name pin_name} {
  set iterm [[$::block findInst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    flow::fail "no pin $pin_name on $inst_name"
  }
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each pass-through flop of the end strips goes in the middle of its strip,
# in the row of its own bit's pins, so that every bit runs straight along
# its met3 track from the die edge through its flop into the partition. A
# row holds up to four flops side by side between the taps. They are fixed
# at placement, and the band is kept sparse for the buffers on these bits,
# which a fence would push out of the band.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}

proc place_stage {stage part edge_pin left right} {
  array set cursor {}
  set rows [$::block getRows]
  set placed 0
  foreach port [flow::bus_ports $edge_pin] {
    set net [[$::block findBTerm $port] getNet]
    set flop ""
    foreach iterm [$net getITerms] {
      if {[regexp "^${stage}\[./\]" [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] in {D Q}} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq ""} {
      flow::fail "$port does not reach a flop of $stage"
    }
    set y [partition_pin_y $part $port]
    set row ""
    foreach candidate $rows {
      set box [$candidate getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && [$box xMin] < [flow::dbu $right] && [$box xMax] > [flow::dbu $left]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      flow::fail "no row for $port at [flow::um $y] um"
    }
    lassign [$row getOrigin] - row_y
    set width [[[ord::get_db] findMaster [flow::scan_twin [[$flop getMaster] getName]]] getWidth]
    if {![info exists cursor($row_y)]} {
      set cursor($row_y) [flow::dbu [expr {round((($left + $right) / 2.0 - 25.0) / $::site_width) * $::site_width}]]
    }
    set x $cursor($row_y)
    if {[dict exists $::taps $row_y]} {
      foreach tap [lsort -integer -index 0 [dict get $::taps $row_y]] {
        lassign $tap tap_left tap_right
        if {$x < $tap_right && $x + $width > $tap_left} {
          set x $tap_right
        }
      }
    }
    if {$x + $width > min([flow::dbu $right], [[$row getBBox] xMax])} {
      flow::fail "row at [flow::um $row_y] um is full for $port"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x $row_y
    $flop setPlacementStatus PLACED
    set cursor($row_y) [expr {$x + $width}]
    incr placed
  }
  puts "regions: $placed flops of $stage placed at their bits' rows"
}

place_stage u_pt_west u_part0 pt_in $edge_x [expr {$part_x0 - 2}]
place_stage u_pt_east u_part3 pt_out [expr {$row_east + 2}] $core_x1
foreach box [list [list $edge_x $band_bottom $part_x0 $band_top] [list $row_east $band_bottom $core_x1 $band_top]] {
  create_blockage -region $box -max_density 25
}

# Each SRAM's read data capture flops are fenced in the rows under its
# dout1 pins, which may drive 27.6 fF at most. Left free, they followed
# their loads toward the partitions and the pins needed buffers far away.
for {set index 0} {$index < 4} {incr index} {
  set box [[find_instance "u_store?u_sram$index?u_macro"] getBBox]
  make_region sram_capture$index [list [flow::um [$box xMin]] [expr {$sram_bottom - 14.0}] \
    [flow::um [$box xMax]] [expr {$sram_bottom - 2.0}]] \
    [instances_matching [list "u_store?u_sram$index?read_data*"]]
}

# The merger's output register is fenced at the top of the east strip,
# beside its pins. Its FIFO and control are fenced in the corner above
# u_part3, where the wires between the FIFO's entries can run both ways: in
# the narrow strip they all ran upright and overflowed its vertical tracks.
# The capture registers stay beside the partitions, and the merge of their
# beats stays out of the fences too, so that only the merged beat enters.
set captures [instances_matching [list {u_merger?part_drain\[*}]]
set merge [logic_fed_by $captures [instances_matching [list {u_merger?*}]]]
set output_register [instances_matching [list {u_merger?res_*} {u_merger?u_output_gate?*}]]
set merger {}
foreach inst [instances_matching [list {u_merger?*}] [list {*part_drain\[*}]] {
  if {[lsearch -exact $merge $inst] < 0 && [lsearch -exact $output_register $inst] < 0} {
    lappend merger $inst
  }
}
puts "regions merger: [llength $merge] cells of the merge stay outside"
make_region merger_output [list [expr {$row_east + 2}] [expr {$part_top - $output_strip}] $core_x1 $part_top] \
  $output_register
make_region merger_fifo [list [expr {$core_x1 - $fifo_width}] [expr {$column_high + 6}] \
  $core_x1 [expr {$column_high + 6 + $fifo_height}]] $merger
