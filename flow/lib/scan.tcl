namespace eval flow {}

proc flow::scan_twin {master_name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix base]} {
    return "${prefix}s$base"
  }
  return ""
}

proc flow::is_scan_flop {master_name} {
  return [regexp {^sky130_fd_sc_hd__s(e?)df[a-z]+_[0-9]+$} $master_name]
}

# Every flop is replaced by its scan twin, with SCE on the scan enable and
# SCD left open until the chains are stitched after global placement.
proc flow::scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    flow::fail "scan enable net $scan_enable not found"
  }

  set swapped 0
  set added_area 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {__(dl[a-z]+|sdl[a-z]+)_[0-9]+$} $master_name] && ![regexp {__s?dlclkp_} $master_name]} {
      flow::fail "latch [$inst getName] ($master_name) has no scan twin"
    }
    set twin_name [flow::scan_twin $master_name]
    if {$twin_name eq ""} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      flow::fail "no scan twin $twin_name for [$inst getName]"
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set twin_inst [odb::dbInst_create $block $twin "${name}__scan"]
    $twin_inst setOrient [$inst getOrient]
    $twin_inst setLocation {*}[$inst getLocation]
    $twin_inst setPlacementStatus [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set twin_iterm [$twin_inst findITerm $pin]
      if {$twin_iterm eq "NULL"} {
        flow::fail "$twin_name has no pin $pin of $master_name"
      }
      $twin_iterm connect $net
    }
    odb::dbInst_destroy $inst
    $twin_inst rename $name
    if {$group ne "NULL"} {
      $group addInst $twin_inst
    }
    [$twin_inst findITerm SCE] connect $enable_net

    incr swapped
    set added_area [expr {$added_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight]}]
  }
  puts [format "flow: scan swap replaced %d flops, %.0f um2 added" $swapped [expr {double($added_area) / $dbu / $dbu}]]
  return $swapped
}

proc flow::scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[flow::is_scan_flop [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flow::inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flow::bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain's flops as a snake through horizontal bands, walking away
# from the scan input along one half of its column and back along the other.
proc flow::scan_order {flops band_height start_y} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [flow::inst_center $flop] 0]
  }
  set xs [lsort -integer $xs]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set out {}
  set back {}
  foreach flop $flops {
    lassign [flow::inst_center $flop] x y
    set band [expr {abs($y - $start_y) / $band_height}]
    if {$x < $split} {
      lappend out [list $band $x $flop]
    } else {
      lappend back [list $band $x $flop]
    }
  }
  set ordered {}
  foreach half [list $out $back] direction {1 -1} {
    set bands [dict create]
    foreach entry $half {
      dict lappend bands [lindex $entry 0] $entry
    }
    set band_list [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set band_list [lreverse $band_list]
    }
    set turn 0
    foreach band $band_list {
      set entries [lsort -integer -index 1 [dict get $bands $band]]
      if {$turn % 2} {
        set entries [lreverse $entries]
      }
      foreach entry $entries {
        lappend ordered [lindex $entry 2]
      }
      incr turn
    }
  }
  return $ordered
}

proc flow::q_net {flop} {
  set block [ord::get_db_block]
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]__scan_q"]
    $q connect $net
  }
  return $net
}

# The old driver of the port, a tie in the RTL, is left without loads for
# eliminate_dead_logic to remove.
proc flow::drive_port {port_name net} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  $bterm disconnect
  $bterm connect $net
}

# the clock port that a flop's clock comes from, through gates and buffers
proc flow::clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  flow::fail "no clock port drives [$flop getName]"
}

# Stitch the chains by location. clocks pairs each clock port with its
# number of chains, numbered in that order, so that no chain mixes clocks.
# Within a clock the flops are cut into columns of equal count, chain i in
# the column nearest its scan input. Flops that match end_avoid
# (synchronizer first stages) or drive a port never drive a scan output.
proc flow::scan_stitch {clocks max_length in_format out_format {end_avoid ""}} {
  set block [ord::get_db_block]
  set flops [flow::scan_flops]
  if {[llength $flops] == 0} {
    flow::fail "no scan flops to stitch"
  }
  set by_clock [dict create]
  foreach flop $flops {
    if {[[$flop findITerm SCD] getNet] ne "NULL"} {
      flow::fail "[$flop getName] is already stitched"
    }
    if {[regexp {__s(df[a-z]*n)_} [[$flop getMaster] getName]]} {
      flow::fail "[$flop getName] is clocked on the falling edge and would need a lockup latch"
    }
    set clock [flow::clock_root $flop]
    if {![dict exists $clocks $clock]} {
      flow::fail "[$flop getName] is clocked from $clock, which has no chains"
    }
    dict lappend by_clock $clock [list [lindex [flow::inst_center $flop] 0] $flop]
  }

  set band_height [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set lengths {}
  set first_chain 0
  dict for {clock chains} $clocks {
    set ports {}
    for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
      set in_term [$block findBTerm [format $in_format $chain]]
      if {$in_term eq "NULL" || [$block findBTerm [format $out_format $chain]] eq "NULL"} {
        flow::fail "scan ports of chain $chain not found"
      }
      lappend ports [list [lindex [flow::bterm_center $in_term] 0] $chain]
    }
    set ports [lsort -integer -index 0 $ports]
    incr first_chain $chains

    set by_x {}
    if {[dict exists $by_clock $clock]} {
      set by_x [lsort -integer -index 0 [dict get $by_clock $clock]]
    }
    set count [llength $by_x]
    set start 0
    for {set column 0} {$column < $chains} {incr column} {
      set end [expr {(($column + 1) * $count) / $chains}]
      set members {}
      foreach entry [lrange $by_x $start [expr {$end - 1}]] {
        lappend members [lindex $entry 1]
      }
      set start $end
      set chain [lindex $ports $column 1]
      if {[llength $members] == 0 || [llength $members] > $max_length} {
        flow::fail "chain $chain of $clock would hold [llength $members] flops, limit $max_length"
      }
      flow::scan_chain $chain $members $band_height $in_format $out_format $end_avoid
      lappend lengths "$chain:[llength $members]"
    }
  }
  puts "flow: stitched [llength $flops] flops into $first_chain chains ($lengths)"
}

proc flow::scan_chain {chain members band_height in_format out_format end_avoid} {
  set block [ord::get_db_block]
  set in_name [format $in_format $chain]
  set in_term [$block findBTerm $in_name]
  set ordered [flow::scan_order $members $band_height [lindex [flow::bterm_center $in_term] 1]]

  # the last flop drives the scan output alone, so its Q may not be a port
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $ordered $index]
    set q_net [[$flop findITerm Q] getNet]
    set on_port [expr {$q_net ne "NULL" && [llength [$q_net getBTerms]] > 0}]
    if {!$on_port && ($end_avoid eq "" || ![regexp $end_avoid [$flop getName]])} {
      break
    }
  }
  if {$index < 0} {
    flow::fail "chain $chain has no flop that may end it"
  }
  set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_name]
    $in_term connect $net
  }
  foreach flop $ordered {
    [$flop findITerm SCD] connect $net
    set net [flow::q_net $flop]
  }
  flow::drive_port [format $out_format $chain] $net
}
