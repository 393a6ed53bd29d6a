namespace eval eco {
  variable gained {}
  variable lost {}
  variable created {}
  variable used {}
  variable pins {}
  variable layers_before [dict create]
}

proc eco::block {} {
  return [ord::get_db_block]
}

# exactly one register matches each pattern
proc eco::register {pattern} {
  set cells [get_cells -hierarchical $pattern]
  if {[llength $cells] != 1} {
    flow::fail "[llength $cells] cells match $pattern, one expected"
  }
  set inst [sta::sta_to_db_inst [lindex $cells 0]]
  if {![[$inst getMaster] isSequential]} {
    flow::fail "[$inst getName] is not a register"
  }
  return $inst
}

proc eco::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow::fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco::q_net {inst} {
  return [eco::pin_net $inst Q]
}

# a net and every copy of it behind buffers
proc eco::copies {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[eco::copies [$output getNet]]
      }
    }
  }
  return $found
}

proc eco::input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc eco::output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  flow::fail "[$inst getName] has no output"
}

# the output of a gate whose inputs are exactly copies of the sources,
# one each, of a master matching one of the patterns
proc eco::gate_output {sources {masters {*}}} {
  set sets {}
  foreach source $sources {
    lappend sets [lmap net [eco::copies $source] {$net getName}]
  }
  foreach net [eco::copies [lindex $sources 0]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set matched 0
      foreach pattern $masters {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      set inputs [eco::input_pins $inst]
      if {[llength $inputs] != [llength $sources]} {
        continue
      }
      set left $sets
      foreach input $inputs {
        set input_net [$input getNet]
        if {$input_net eq "NULL"} {
          break
        }
        set hit -1
        for {set index 0} {$index < [llength $left]} {incr index} {
          if {[$input_net getName] in [lindex $left $index]} {
            set hit $index
            break
          }
        }
        if {$hit < 0} {
          break
        }
        set left [lreplace $left $hit $hit]
      }
      if {[llength $left] == 0} {
        set output [[eco::output_pin $inst] getNet]
        puts "eco: [$inst getName] ($name) takes [join [lmap input $inputs {[$input getNet] getName}] {, }] and drives [$output getName]"
        return $output
      }
    }
  }
  return ""
}

proc eco::distance {iterm x y} {
  lassign [$iterm getAvgXY] ok px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

proc eco::net_distance {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [eco::distance $iterm $x $y])}]
  }
  return $best
}

proc eco::driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco::distance $iterm $x $y]
    }
  }
  flow::fail "net [$net getName] has no driver"
}

proc eco::drive {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {_([0-9]+)$} [[[$iterm getInst] getMaster] getName] -> size]} {
      return $size
    }
  }
  return 0
}

# The copy of a net that a new pin joins: of those with a pin within reach
# of the nearest, the one with the least wire from its driver per unit of
# drive. The nearest copy, or the one with the strongest driver, broke the
# slew limit where a small gate or the far end of a long net took the branch
# (runs eco2-so-2 and eco2-so-3).
proc eco::nearest_copy {net x y {reach 50000}} {
  set rows {}
  foreach copy [eco::copies $net] {
    lappend rows [list [eco::net_distance $copy $x $y] $copy]
  }
  set rows [lsort -real -index 0 $rows]
  set limit [expr {[lindex $rows 0 0] + $reach}]
  set best ""
  foreach row $rows {
    lassign $row distance copy
    if {$distance > $limit} {
      continue
    }
    set cost [expr {double([eco::driver_distance $copy $x $y]) / max(1, [eco::drive $copy])}]
    if {$best eq "" || $cost < $best_cost} {
      set best $copy
      set best_cost $cost
    }
  }
  return $best
}

# spare islands: centre and free cells of each kind
proc eco::islands {} {
  set islands [dict create]
  foreach inst [[eco::block] getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> island kind]} {
      continue
    }
    set tie [[eco::block] findNet spare_${island}_lo]
    set free 1
    foreach iterm [eco::input_pins $inst] {
      if {[$iterm getNet] ne $tie} {
        set free 0
      }
    }
    if {$kind eq "ff"} {
      set free [expr {[[$inst findITerm D] getNet] eq $tie}]
    }
    dict lappend islands $island boxes [$inst getBBox]
    if {$free} {
      set cells {}
      if {[dict exists $islands $island free $kind]} {
        set cells [dict get $islands $island free $kind]
      }
      lappend cells $inst
      dict set islands $island free $kind $cells
    }
  }
  dict for {island data} $islands {
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach box [dict get $data boxes] {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set islands $island centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  return $islands
}

proc eco::nearest_islands {islands x y count {needs {}}} {
  set rows {}
  dict for {island data} $islands {
    set ok 1
    dict for {kind number} $needs {
      if {![dict exists $data free $kind] || [llength [dict get $data free $kind]] < $number} {
        set ok 0
      }
    }
    if {!$ok} {
      continue
    }
    lassign [dict get $data centre] cx cy
    lappend rows [list [expr {abs($cx - $x) + abs($cy - $y)}] $island]
  }
  return [lrange [lmap row [lsort -real -index 0 $rows] {lindex $row 1}] 0 [expr {$count - 1}]]
}

# the layers that a net's wires and via cuts use
proc eco::wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers [dict create]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {1} {
    set shape [odb::dbShape]
    if {![$shapes next $shape]} {
      break
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

proc eco::note_layers {net} {
  variable layers_before
  if {![dict exists $layers_before [$net getName]]} {
    dict set layers_before [$net getName] [eco::wire_layers $net]
  }
}

proc eco::new_net {name} {
  variable created
  if {[[eco::block] findNet $name] ne "NULL"} {
    flow::fail "net $name exists already"
  }
  set net [odb::dbNet_create [eco::block] $name]
  lappend created $name
  return $net
}

# move a pin to another net; the net that it leaves is rerouted and the
# net that it joins gains a branch
proc eco::connect {iterm net} {
  variable gained
  variable lost
  variable used
  variable pins
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco::note_layers $old
    $old setDoNotTouch 0
    if {[$old getName] ni $lost} {
      lappend lost [$old getName]
    }
  }
  eco::note_layers $net
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  if {[$net getName] ni $gained} {
    lappend gained [$net getName]
  }
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  lappend used [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$net getName] $old_name]
  set box [$iterm getBBox]
  lappend pins [list [$net getName] [$inst getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts "eco: [$inst getName]/[[$iterm getMTerm] getName] $old_name -> [$net getName]"
}

# take a free spare of a kind from an island
proc eco::take {islands_variable island kind} {
  upvar $islands_variable islands
  set free [dict get $islands $island free $kind]
  if {[llength $free] == 0} {
    flow::fail "island $island has no free $kind"
  }
  dict set islands $island free $kind [lrange $free 1 end]
  return [lindex $free 0]
}
