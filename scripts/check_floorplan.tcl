source [file join [file dirname [info script]] .. flow lib flow.tcl]
flow::start check_floorplan

set misses 0
proc miss {message} {
  global misses
  puts "MISS: $message"
  incr misses
}
proc pass {message} {
  puts "ok: $message"
}

# CHECK_STAGE=floorplan checks the floorplan stage alone, before any
# placement: the scan chains and the band's fill are then left out, and the
# other checks read the floorplan.
set floorplan_stage [expr {[flow::env CHECK_STAGE placed] eq "floorplan"}]
set floorplan_def [flow::env CHECK_FLOORPLAN_DEF [flow::results 1_floorplan.def]]
if {$floorplan_stage} {
  set placed_def $floorplan_def
  puts "check_floorplan: the floorplan stage alone, before placement"
} else {
  set placed_def [flow::env CHECK_PLACED_DEF [flow::results 2_place.def]]
}
foreach file [list $floorplan_def $placed_def] {
  if {![file exists $file]} {
    flow::fail "$file is missing"
  }
}
flow::read_kit {}

proc area_um2 {box} {
  return [expr {double([$box getDX]) * [$box getDY] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# nets behind the buffers and delay cells that a net drives, as repair
# puts them on port and scan paths
proc buffered_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $nets
}

# nets ahead of the buffers and delay cells that drive a net
proc buffering_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $nets
}

# utilization at the floorplan, taps included
read_def $floorplan_def
if {[info exists floorplan_utilization]} {
  set block [ord::get_db_block]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {$cells / ([$core dx] * double([$core dy]))}]
  if {abs($utilization - $floorplan_utilization) > 0.03} {
    miss [format "utilization at the floorplan %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}]]
  } else {
    pass [format "utilization at the floorplan %.1f%%" [expr {100 * $utilization}]]
  }
}
odb::dbChip_destroy [[ord::get_db] getChip]

read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# The limits are those of the configuration being checked, named as its
# block, because the grade partition keeps the design name of release 1.0.
set configuration [flow::env CHECK_CONFIGURATION [flow::env FLOW_BLOCK]]
set limits [flow::path signoff/$configuration.limits.toml]
if {![file exists $limits]} {
  flow::fail "signoff/$configuration.limits.toml is missing"
}
puts "check_floorplan: $configuration against signoff/$configuration.limits.toml"

set top_layer ""
set goals {}
set in_goal 0
set channel [open $limits]
foreach line [split [read $channel] \n] {
  regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> top_layer
  if {[regexp {^\s*\[\[goal\]\]} $line]} {
    lappend goals [dict create]
    set in_goal 1
  } elseif {[regexp {^\s*\[} $line]} {
    set in_goal 0
  } elseif {!$in_goal || [regexp {^\s*(#.*)?$} $line]} {
    continue
  } elseif {[regexp {^\s*figure\s*=\s*"([^"]+)"\s*(#.*)?$} $line -> figure]} {
    lset goals end [dict replace [lindex $goals end] figure $figure]
  } elseif {[regexp {^\s*(max|min)\s*=\s*([0-9_]+(\.[0-9_]+)?)\s*(#.*)?$} $line -> bound value]} {
    lset goals end [dict replace [lindex $goals end] $bound [string map {_ {}} $value]]
  } elseif {[regexp {^\s*value\s*=\s*"([^"]+)"\s*(#.*)?$} $line -> formula]} {
    lset goals end [dict replace [lindex $goals end] value $formula]
  } else {
    flow::fail "unparsed line in a goal of $limits: $line"
  }
}
close $channel
if {$top_layer eq ""} {
  flow::fail "no top_layer in $limits"
}

# outline against the specification's goal, where the limits give one
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
foreach goal $goals {
  if {![dict exists $goal figure] || [dict get $goal figure] ne "die_area_um2"} {
    continue
  }
  if {![dict exists $goal max] && ![dict exists $goal min]} {
    flow::fail "the die_area_um2 goal of $limits has no bound"
  }
  set outside {}
  set within {}
  if {[dict exists $goal max]} {
    set bound [dict get $goal max]
    if {$die_area > $bound} {
      lappend outside "more than the goal of $bound"
    } else {
      lappend within "at most $bound"
    }
  }
  if {[dict exists $goal min]} {
    set bound [dict get $goal min]
    if {$die_area < $bound} {
      lappend outside "less than the goal of $bound"
    } else {
      lappend within "at least $bound"
    }
  }
  set outline [format "die area %.0f um2 (%.2f by %.2f um)" $die_area [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  if {[llength $outside] > 0} {
    miss "$outline, [join $outside { and }] um2"
  } else {
    pass "$outline, goal [join $within { and }] um2"
  }
}

# the die's width over its height, where the block sets a range
if {[info exists floorplan_aspect]} {
  lassign $floorplan_aspect low high
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {$ratio < $low || $ratio > $high} {
    miss [format "die aspect ratio %.3f (width over height), outside %.1f to %.1f" $ratio $low $high]
  } else {
    pass [format "die aspect ratio %.3f, within %.1f to %.1f" $ratio $low $high]
  }
}

# routing layers, from the specification's limits
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  set level [[[ord::get_db_tech] findLayer $high] getRoutingLevel]
  if {$level > $top_level || ($kind eq "signal" && $low ne "met1")} {
    miss "$kind layers $range, the specification's are met1 to $top_layer"
  } else {
    pass "$kind layers $range"
  }
}
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
set channel [open $placed_def]
foreach {- layer} [regexp -all -inline {\m(?:ROUTED|NEW)\s+([a-z0-9]+)} [read $channel]] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
    incr high_shapes
  }
}
close $channel
if {$high_shapes > 0} {
  miss "$high_shapes pins, supply wires or wires above $top_layer"
} else {
  pass "no shape above $top_layer"
}

# pin sides and layers
proc pin_side {box} {
  global die
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  set least ""
  foreach {side distance} $distances {
    if {$least eq "" || $distance < $least} {
      set best $side
      set least $distance
    }
  }
  if {$least > 0} {
    return inside
  }
  return $best
}
if {[info exists pin_sides]} {
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      miss "port $name has [llength $bpins] pins"
      incr wrong
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    foreach {pattern side layer} $pin_sides {
      if {[string match $pattern $name]} {
        break
      }
    }
    set found_side [pin_side $box]
    set found_layer [[$box getTechLayer] getName]
    if {$found_side ne $side || $found_layer ne $layer} {
      if {$wrong < 10} {
        miss "port $name is on the $found_side side on $found_layer, wanted $side on $layer"
      }
      incr wrong
    }
  }
  if {$wrong == 0} {
    pass "every port on its side and layer"
  }
}

# bus pairs at equal heights, inside the pass-through band
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {[info exists pt_band_rows]} {
  set band [odb::Rect]
  $band init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $pt_band_rows * $row_height}]
}
if {[info exists pin_pairs]} {
  foreach {from to} $pin_pairs {
    set unequal 0
    set outside 0
    foreach from_port [flow::bus_ports $from] to_port [flow::bus_ports $to] {
      set a [lindex [[lindex [[$block findBTerm $from_port] getBPins] 0] getBoxes] 0]
      set b [lindex [[lindex [[$block findBTerm $to_port] getBPins] 0] getBoxes] 0]
      if {[$a yMin] != [$b yMin] || [$a yMax] != [$b yMax]} {
        if {$unequal < 10} {
          miss "$from_port and $to_port lie at different heights"
        }
        incr unequal
      }
      if {[info exists band] && ([$a yMin] < [$band yMin] || [$a yMax] > [$band yMax])} {
        incr outside
      }
    }
    if {$unequal == 0} {
      pass "$from and $to at equal heights"
    }
    if {$outside > 0} {
      miss "$outside $from pins lie outside the band"
    } elseif {[info exists band]} {
      pass "$from pins inside the band"
    }
  }
}

# cells of the pass-through path, such as its hold buffers
proc on_pass_through {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^pt_(in|out)\[} [$bterm getName]]} {
        return 1
      }
    }
    foreach other [$net getITerms] {
      if {[regexp {^u_pt_stage[./]} [[$other getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Each pass-through flop lies in the middle of the band at its own bit's
# height, and the rest of the band is mostly left to wiring.
if {[info exists band]} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set bit_height [dict create]
  foreach port [flow::bus_ports pt_in] {
    set bterm [$block findBTerm $port]
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [regexp {^u_pt_stage[./]} [$inst getName]]} {
          dict set bit_height [$inst getName] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
      }
      lappend nets {*}[buffered_nets $net]
    }
  }
  set stage_flops 0
  set astray 0
  set band_cells 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] > [$band yMax] || ![$inst isPlaced]} {
      continue
    }
    set physical [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {__(fill|decap|tap)} [[$inst getMaster] getName]]}]
    if {[regexp {^u_pt_stage[./]} [$inst getName]]} {
      incr stage_flops
      set pin_y ""
      if {[dict exists $bit_height [$inst getName]]} {
        set pin_y [dict get $bit_height [$inst getName]]
      }
      set flop_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set flop_x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$pin_y eq "" || abs($flop_y - $pin_y) > $row_height || abs($flop_x - $middle) > 40 * $dbu} {
        if {$astray < 10} {
          miss "[$inst getName] lies away from its bit's pins or the middle of the band"
        }
        incr astray
      }
    } elseif {!$physical && ![on_pass_through $inst]} {
      set band_cells [expr {$band_cells + [area_um2 $box]}]
    }
  }
  if {$stage_flops != 144} {
    miss "the band holds $stage_flops pass-through flops, not 144"
  }
  set density [expr {$band_cells / ([$band dx] * double([$band dy]) / $dbu / $dbu)}]
  if {$floorplan_stage} {
    if {$astray == 0} {
      pass "the $stage_flops pass-through flops sit at their bits' heights in the middle of the band"
    }
  } elseif {$density > $band_max_density} {
    miss [format "other cells fill %.0f%% of the band, more than %.0f%%" [expr {100 * $density}] [expr {100 * $band_max_density}]]
  } elseif {$astray == 0} {
    pass [format "the %d pass-through flops sit at their bits' heights in the middle of the band, other cells fill %.0f%% of it" $stage_flops [expr {100 * $density}]]
  }
}

# scan chains, traced from each scan input
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      }
    }
    lappend nets {*}[buffered_nets $net]
  }
  return ""
}

proc reachable_ports {net} {
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    lappend nets {*}[buffered_nets $net]
  }
  return $ports
}

if {$floorplan_stage} {
  puts "check_floorplan: scan chains are stitched at placement and not checked on the floorplan"
  set scan_clocks {}
}
set flops [flow::scan_flops]
set seen [dict create]
set avoid {[./]stage1\M}
if {$scan_end_avoid ne ""} {
  set avoid $scan_end_avoid
}
set scan_chains [tcl::mathop::+ {*}[dict values $scan_clocks]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_name [format $scan_in_format $chain]
  set out_name [format $scan_out_format $chain]
  set net [[$block findBTerm $in_name] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next [next_flop $net]
    if {$next eq ""} {
      break
    }
    if {[dict exists $seen [$next getName]]} {
      miss "chain $chain reaches [$next getName] twice"
      break
    }
    dict set seen [$next getName] $chain
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set ends_at {}
  if {$net ne "NULL"} {
    set ends_at [reachable_ports $net]
  }
  if {$out_name ni $ends_at} {
    miss "chain $chain from $in_name does not end at $out_name (ends at '$ends_at')"
  } elseif {$length > $scan_max_length || $length == 0} {
    miss "chain $chain has $length flops, limit $scan_max_length"
  } elseif {[regexp $avoid [$last getName]]} {
    miss "chain $chain ends on [$last getName], a synchronizer's first stage"
  } else {
    pass "chain $chain: $in_name to $out_name through $length flops"
  }
}
if {!$floorplan_stage && [dict size $seen] != [llength $flops]} {
  miss "[expr {[llength $flops] - [dict size $seen]}] of [llength $flops] scan flops are on no chain"
}

# macros and partitions at the top
set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_sram_* $master]} {
    lappend srams $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
foreach sram $srams {
  if {[$sram getOrient] ne "MX"} {
    miss "[$sram getName] is in [$sram getOrient], not MX"
  }
}
proc by_x {insts} {
  set entries {}
  foreach inst $insts {
    lappend entries [list [[$inst getBBox] xMin] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}
set previous ""
foreach sram [by_x $srams] {
  if {$previous ne ""} {
    set gap [expr {double([[$sram getBBox] xMin] - [[$previous getBBox] xMax]) / $dbu}]
    if {$gap < 60.0} {
      miss [format "%s and %s are %.1f um apart, less than 60" [$previous getName] [$sram getName] $gap]
    }
  }
  set previous $sram
}
set previous ""
foreach partition [by_x $partitions] {
  if {[$partition getOrient] ne "R0"} {
    miss "[$partition getName] is in [$partition getOrient], not R0"
  }
  if {$previous ne ""} {
    set gap [expr {double([[$partition getBBox] xMin] - [[$previous getBBox] xMax]) / $dbu}]
    if {[[$partition getBBox] yMin] != [[$previous getBBox] yMin]} {
      miss "[$previous getName] and [$partition getName] are not in one row"
    }
    if {$gap > 30.0 || $gap < 0} {
      miss [format "the channel between %s and %s is %.1f um, not 0 to 30" [$previous getName] [$partition getName] $gap]
    }
    set channel_box [list [[$previous getBBox] xMax] [[$partition getBBox] yMin] [[$partition getBBox] xMin] [[$partition getBBox] yMax]]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < [lindex $channel_box 2] && [$box xMax] > [lindex $channel_box 0] && [$box yMin] < [lindex $channel_box 3] && [$box yMax] > [lindex $channel_box 1]} {
        miss "[$inst getName] lies in the channel between [$previous getName] and [$partition getName]"
      }
    }
  }
  set previous $partition
}
if {[llength $srams] + [llength $partitions] > 0} {
  pass "checked [llength $srams] SRAMs and [llength $partitions] partitions"
}

# pass-through stages of the end strips, each flop in the row of its bit
if {[info exists end_stages]} {
  foreach {stage bus} $end_stages {
    set astray 0
    set count 0
    foreach port [flow::bus_ports $bus] {
      set bterm [$block findBTerm $port]
      set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set flop ""
      set nets [list [$bterm getNet]]
      while {$flop eq "" && [llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {[regexp "^${stage}\[./\]" [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] in {D Q}} {
            set flop [$iterm getInst]
          }
        }
        lappend nets {*}[buffered_nets $net] {*}[buffering_nets $net]
      }
      if {$flop eq ""} {
        miss "$port reaches no flop of $stage"
        continue
      }
      incr count
      set box [$flop getBBox]
      if {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) > $row_height} {
        if {$astray < 10} {
          miss "[$flop getName] lies away from the row of $port"
        }
        incr astray
      }
    }
    if {$astray == 0 && $count > 0} {
      pass "the $count flops of $stage sit at their bits' rows"
    }
  }
}

if {$misses > 0} {
  puts "check_floorplan: $configuration: $misses misses"
  exit 1
}
puts "check_floorplan: $configuration: all targets met"
