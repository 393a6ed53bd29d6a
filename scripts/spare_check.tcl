# Own check of the spare cells on a placed or routed database of a grade
# level (Specification, section Spare cells), run in the router:
#
#   SPARE_DB=...odb SPARE_LEVEL=part|top [SPARE_TABLE=out.tsv]
#     [SPARE_USED=used_spares.tsv] [SPARE_REFERENCE=table.tsv] ROUTER spare_check.tcl
#
# It checks the island count and each island's content against the
# specification's table, every spare input on its island's tie (flops: D on
# the low tie, RESET_B on the high tie, SCE on the scan enable), every gate
# output open, each flop's Q into the chain alone, each flop's clock (an
# ungated branch of clk, or of cfg_clk for the register-port island), each
# flop's chain and position (never a chain's last), each island clear of the
# pass-through band and of every fence, and the wire length (along x plus
# along y) from every standard cell to the centre of its nearest island
# against the distance rule, naming the worst cell of each class. With
# SPARE_TABLE it writes the spare table of the hand-off. Any miss, or a
# database that it cannot read as expected, ends it with exit status 1.
#
# After a metal ECO, SPARE_USED names the ECO's list of changed pins. A
# listed pin must be on its listed net, every other pin of a spare as on a
# free spare, and a used flop's Q may then drive functional loads besides
# its chain. SPARE_REFERENCE names the spare table of the database before
# the ECO, whose cells, places, clock nets and chain positions must stay.

set misses 0
proc miss {message} {
  incr ::misses
  puts "MISS spare: $message"
}
proc fail {message} {
  puts "FAIL spare: $message"
  exit 1
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file [env_or SPARE_DB ""]
set level [env_or SPARE_LEVEL ""]
if {$db_file eq "" || ![file exists $db_file]} {
  fail "no database given or found ($db_file)"
}

# the specification's table, section Spare cells: cells of one island by
# kind, and the islands and distance rules of each level
set island_cells {inv inv_2 4 nand2 nand2_2 2 nor2 nor2_2 2 a21oi a21oi_2 1 o21ai o21ai_2 1
  mux2 mux2_2 1 xor2 xor2_2 1 buf buf_4 1 ff sdfrtp_1 2 tie conb_1 1}
switch -- $level {
  part {
    set expect_islands 16
    set clock_port clk
    set register_port_island ""
    set limit_above 100.0
    set limit_band 205.0
  }
  top {
    set expect_islands 45
    set clock_port clk
    set register_port_island rp
    set limit_above 200.0
    set limit_band 200.0
  }
  default {
    fail "SPARE_LEVEL must be part or top, not '$level'"
  }
}

# used list of a metal ECO
set used [dict create]
set used_file [env_or SPARE_USED ""]
set used_rows 0
set other_rows 0
if {$used_file ne ""} {
  if {![file isfile $used_file] || ![file readable $used_file]} {
    fail "used list $used_file not found"
  }
  set channel [open $used_file r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "instance\tcell\tpin\tnet\twas"} {
    fail "used list $used_file: line 1 is not the header instance, cell, pin, net, was"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 5 || "" in $fields} {
      fail "used list $used_file: line $number is not five fields ($line)"
    }
    lassign $fields name cell pin net was
    if {![string match spare_* $name]} {
      incr other_rows
      continue
    }
    if {[dict exists $used $name $pin]} {
      fail "used list $used_file: line $number lists $name/$pin again"
    }
    dict set used $name $pin [list $cell $net $was $number]
    incr used_rows
  }
}

read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc cell_of {inst} {
  return [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
}

# --- islands and their content
set islands [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([a-z0-9]+)_(?:tie|([a-z0-9]+)_([0-9]+))$} $name -> island kind number]} {
    miss "$name does not follow the naming spare_ISLAND_KIND_N"
    continue
  }
  if {$kind eq ""} {
    set kind tie
  }
  dict lappend islands $island [list $kind $inst]
}
if {[dict size $islands] != $expect_islands} {
  miss "[dict size $islands] islands, the specification's table gives $expect_islands"
} else {
  puts "ok spare: $expect_islands islands"
}
set content_misses 0
dict for {island members} $islands {
  set found [dict create]
  foreach member $members {
    lassign $member kind inst
    dict lappend found $kind [cell_of $inst]
  }
  foreach {kind cell count} $island_cells {
    set cells [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
    if {[llength $cells] != $count || [llength [lsort -unique $cells]] > 1 || ($count > 0 && [lindex $cells 0] ne $cell)} {
      miss "island $island holds [llength $cells] $kind ($cells), the table gives $count $cell"
      incr content_misses
    }
  }
  if {[llength $members] != 16} {
    miss "island $island holds [llength $members] cells, not 16"
    incr content_misses
  }
}
if {$content_misses == 0} {
  puts "ok spare: every island holds the table's 16 cells"
}

# rows of the used list against the islands
set kinds [dict create]
dict for {island members} $islands {
  foreach member $members {
    dict set kinds [[lindex $member 1] getName] [lindex $member 0]
  }
}
dict for {name pins} $used {
  dict for {pin row} $pins {
    lassign $row cell net was number
    set reason ""
    if {![dict exists $kinds $name]} {
      set reason "which is no island's spare"
    } else {
      set inst [$block findInst $name]
      set iterm [$inst findITerm $pin]
      if {[[$inst getMaster] getName] ne $cell} {
        set reason "which is a [[$inst getMaster] getName], not a $cell"
      } elseif {[dict get $kinds $name] eq "tie"} {
        set reason "the island's tie"
      } elseif {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set reason "no signal pin of its cell ([cell_of $inst])"
      } elseif {[dict get $kinds $name] eq "ff" && $pin ni {D RESET_B}} {
        set reason "a flop pin that stays as built"
      }
    }
    if {$reason ne ""} {
      miss "used list line $number names $name/$pin, $reason"
      dict unset used $name $pin
      if {[dict size [dict get $used $name]] == 0} {
        dict unset used $name
      }
    }
  }
}

# --- nets: drivers and loads through buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_buffer {inst} {
  return [regexp {^(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [cell_of $inst]]
}
proc is_scan_flop {inst} {
  return [regexp {^s(e?)df[a-z]+_[0-9]+$} [cell_of $inst]]
}
# a cell whose outputs reach nothing, such as a load for antenna repair
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# The sinks of a net through buffers: {scd_iterms out_bterms other_iterms
# inverted_scd}. Where through_inverters is set, inverters are followed too,
# as repair may carry a chain's link through a pair of them that the
# functional logic shares; a scan input reached through an odd number of
# them is listed apart, as a broken link.
proc chain_sinks {net {through_inverters 0}} {
  set scd {}
  set ports {}
  set other {}
  set inverted {}
  set todo [list [list $net 0]]
  set seen [dict create]
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] net parity
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^diode} [cell_of $inst]]} {
        # an antenna diode is no load
        continue
      }
      if {[is_scan_flop $inst] && $pin eq "SCD"} {
        if {$parity} {
          lappend inverted $iterm
        } else {
          lappend scd $iterm
        }
      } elseif {[is_buffer $inst] && $pin eq "A"} {
        set out [$inst findITerm X]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend todo [list [$out getNet] $parity]
        }
      } elseif {$through_inverters && [regexp {^(clk)?inv_[0-9]+$} [cell_of $inst]] && $pin eq "A"} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend todo [list [$out getNet] [expr {!$parity}]]
        }
        lappend other $iterm
      } else {
        lappend other $iterm
      }
    }
  }
  return [list $scd $ports $other $inverted]
}

# The port that a net comes from through buffers, or "" with the gate met
proc source_port {net {gates_var ""}} {
  if {$gates_var ne ""} {
    upvar $gates_var gates
  }
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [cell_of $inst]
    if {[regexp {dlclkp} $cell]} {
      lappend gates [$inst getName]
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(buf|clkbuf|clkinv|inv|dlygate|clkdlybuf)[a-z0-9]*_[0-9]+$} $cell]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# --- ties, open outputs, flops
set tie_misses 0
set scan_enable_port scan_en
set unlisted [expr {$used_file eq "" ? "" : ", and the used list does not name it"}]
dict for {island members} $islands {
  set lo ""
  set hi ""
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "tie"} {
      set lo [[$inst findITerm LO] getNet]
      set hi [[$inst findITerm HI] getNet]
    }
  }
  if {$lo eq "" || $lo eq "NULL" || $hi eq "" || $hi eq "NULL"} {
    miss "island $island: its tie drives no low or no high net"
    incr tie_misses
    continue
  }
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
      set terminals [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {[dict exists $used [$inst getName] $pin]} {
        lassign [dict get $used [$inst getName] $pin] cell listed was number
        set tie [expr {[$iterm isOutputSignal] ? "-" : ($kind eq "ff" && $pin eq "RESET_B" ? [$hi getName] : [$lo getName])}]
        if {$was ne $tie} {
          miss "used list line $number gives [$inst getName]/$pin as on '$was' before, not on '$tie'"
          incr tie_misses
        }
        if {$net eq $lo || $net eq $hi} {
          miss "[$inst getName]/$pin is still on its island's tie ($net_name), the used list puts it on $listed"
          incr tie_misses
        } elseif {$net_name ne $listed} {
          miss "[$inst getName]/$pin is on $net_name, the used list puts it on $listed"
          incr tie_misses
        } elseif {[$iterm isOutputSignal] && $terminals < 2} {
          miss "[$inst getName]/$pin drives nothing on $listed"
          incr tie_misses
        }
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$kind eq "ff"} {
          continue
        }
        if {$terminals > 1} {
          miss "[$inst getName]/$pin drives a load$unlisted"
          incr tie_misses
        }
        continue
      }
      if {$kind eq "ff"} {
        switch -- $pin {
          D { set want $lo }
          RESET_B { set want $hi }
          SCE {
            if {$net eq "NULL" || [source_port $net] ne $scan_enable_port} {
              miss "[$inst getName]/SCE is not on the scan enable"
              incr tie_misses
            }
            continue
          }
          default { continue }
        }
      } else {
        set want $lo
      }
      if {$net ne $want} {
        miss "[$inst getName]/$pin is not on its island's tie ($net_name)$unlisted"
        incr tie_misses
      }
    }
  }
  # the tie nets hold only the island's own cells
  foreach net [list $lo $hi] {
    foreach iterm [$net getITerms] {
      if {![string match spare_${island}_* [[$iterm getInst] getName]]} {
        miss "tie net [$net getName] of island $island reaches [[$iterm getInst] getName]"
        incr tie_misses
      }
    }
  }
}
if {$tie_misses == 0 && $used_file eq ""} {
  puts "ok spare: every spare input on its island's tie, every gate output open"
} elseif {$tie_misses == 0} {
  puts "ok spare: [dict size $used] used cells on the used list's $used_rows spare pins\
    ($other_rows rows of other cells left out), every other spare input on its island's tie, every other gate output open"
}

# --- chains: from each scan input to its scan output
set position [dict create]
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  fail "no scan_in port found"
}
set chain_misses 0
set passing {}
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set end ""
  while {1} {
    if {$net eq "NULL"} {
      miss "chain $chain is cut after [llength $flops] flops"
      incr chain_misses
      break
    }
    lassign [chain_sinks $net 1] scd ports other inverted
    if {[llength $inverted] > 0} {
      miss "chain $chain: a link after [llength $flops] flops reaches\
        [lmap i $inverted {string cat [[$i getInst] getName] / [[$i getMTerm] getName]}] through an odd number of inverters"
      incr chain_misses
      break
    }
    # at the top, the partitions' chains only pass through to a block pin
    set blocks {}
    foreach o $other {
      if {[[[$o getInst] getMaster] isBlock]} {
        lappend blocks [[$o getInst] getName]
      } elseif {![drives_nothing [$o getInst]]} {
        set blocks {}
        break
      }
    }
    if {[llength $flops] == 0 && [llength $scd] + [llength $ports] == 0 && [llength $blocks] == 1} {
      set end "block [lindex $blocks 0]"
      break
    }
    if {[llength $scd] + [llength $ports] != 1} {
      miss "chain $chain: a link after [llength $flops] flops reaches [llength $scd] scan inputs and [llength $ports] ports\
        (other loads: [lrange [lmap o $other {string cat [[$o getInst] getName] / [[$o getMTerm] getName]}] 0 3])"
      incr chain_misses
      break
    }
    if {[llength $ports] == 1} {
      set end [lindex $ports 0]
      break
    }
    set flop [[lindex $scd 0] getInst]
    if {[llength $flops] > 5000} {
      fail "chain $chain does not end"
    }
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {[string match "block *" $end]} {
    lappend passing $chain
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    miss "chain $chain ends at '$end'"
    incr chain_misses
  }
  if {[llength $flops] > 500} {
    miss "chain $chain holds [llength $flops] flops, over 500"
    incr chain_misses
  }
  set index 0
  foreach flop $flops {
    incr index
    if {[string match spare_* [$flop getName]]} {
      dict set position [$flop getName] [list $chain $index [llength $flops]]
    }
  }
  puts [format "chain %d: %d flops, ends at %s" $chain [llength $flops] $end]
}

if {[llength $passing] > 0} {
  puts "chains [lindex $passing 0] to [lindex $passing end]: [llength $passing] chains of the partitions, passing to their pins"
}
set flop_misses 0
set used_flops 0
set clocks [dict create]
dict for {island members} $islands {
  foreach member $members {
    lassign $member kind inst
    if {$kind ne "ff"} {
      continue
    }
    set name [$inst getName]
    # Q into the chain alone, or with functional loads once used
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
      miss "$name/Q is open, not in a chain"
      incr flop_misses
    } elseif {[dict exists $used $name]} {
      lassign [chain_sinks $q] scd ports other
      incr used_flops
      if {[llength $scd] + [llength $ports] != 1} {
        miss "$name/Q reaches [llength $scd] scan inputs and [llength $ports] scan ports, not its chain's next link alone"
        incr flop_misses
      }
    } else {
      lassign [chain_sinks $q] scd ports other
      if {[llength $other] > 0 || [llength $scd] + [llength $ports] != 1} {
        miss "$name/Q reaches [llength $other] other loads besides the chain"
        incr flop_misses
      }
    }
    # position: in a chain, never last
    if {![dict exists $position $name]} {
      miss "$name is in no chain"
      incr flop_misses
    } else {
      lassign [dict get $position $name] chain index length
      if {$index == $length} {
        miss "$name ends chain $chain"
        incr flop_misses
      }
    }
    # clock: an ungated branch of its domain's port
    set want [expr {$island eq $register_port_island ? "cfg_clk" : $clock_port}]
    set clock_net [[$inst findITerm CLK] getNet]
    set port [expr {$clock_net eq "NULL" ? "" : [source_port $clock_net gates]}]
    if {$port ne $want || [llength $gates] > 0} {
      miss "$name is clocked from '$port' through gates {$gates}, not from an ungated branch of $want"
      incr flop_misses
    } else {
      dict incr clocks $want
    }
  }
}
if {$flop_misses == 0 && $chain_misses == 0} {
  set text {}
  dict for {port count} $clocks {
    lappend text "$count on $port"
  }
  set q_text [expr {$used_flops == 0 ? "Q into the chain alone" : "Q into the chain alone ($used_flops used with functional loads too)"}]
  puts "ok spare: every spare flop clocked from an ungated branch ([join $text {, }]), in a chain, $q_text, none at a chain's end"
}

# --- bands and fences
set core [$block getCoreArea]
set band_high ""
if {$level eq "part"} {
  foreach bterm [$block getBTerms] {
    if {[string match pt_in* [$bterm getName]]} {
      set y [[$bterm getBBox] yMax]
      if {$band_high eq "" || $y > $band_high} {
        set band_high $y
      }
    }
  }
  set band_low [$core yMin]
} else {
  set part [$block findInst u_part0]
  if {$part eq "NULL"} {
    fail "u_part0 not found"
  }
  foreach iterm [$part getITerms] {
    if {[string match pt_in* [[$iterm getMTerm] getName]]} {
      set y [[$iterm getBBox] yMax]
      if {$band_high eq "" || $y > $band_high} {
        set band_high $y
      }
    }
  }
  set band_low [[$part getBBox] yMin]
}
if {$band_high eq ""} {
  fail "no pass-through pin found to place the band"
}
# the band ends at the first row edge 1 um above the highest bus pin
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_top [expr {[$core yMin] + (($band_high + $dbu - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
puts [format "band: %.2f to %.2f um" [um $band_low] [um $band_top]]

set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set centres [dict create]
set place_misses 0
dict for {island members} $islands {
  set x1 ""
  foreach member $members {
    set box [[lindex $member 1] getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
  dict set centres $island [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  if {$y1 < $band_top && $y2 > $band_low} {
    miss [format "island %s (%.1f to %.1f um high) lies in the pass-through band" $island [um $y1] [um $y2]]
    incr place_misses
  }
  foreach fence $fences {
    lassign $fence name fx1 fy1 fx2 fy2
    if {$x1 < $fx2 && $x2 > $fx1 && $y1 < $fy2 && $y2 > $fy1} {
      miss "island $island overlaps fence $name"
      incr place_misses
    }
  }
  if {[um [expr {$x2 - $x1}]] > 80 || [um [expr {$y2 - $y1}]] > 20} {
    miss [format "island %s spreads over %.1f x %.1f um" $island [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
    incr place_misses
  }
}
if {$place_misses == 0} {
  puts "ok spare: no island in the pass-through band or a fence"
}

# --- distance from every standard cell to its nearest island
set worst [dict create above {0 ""} band {0 ""}]
set counted [dict create above 0 band 0]
set over [dict create above 0 band 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name] || [regexp {^(decap|fill|tapvpwrvgnd|diode)} [cell_of $inst]]} {
    continue
  }
  lassign [center $inst] x y
  set best ""
  dict for {island point} $centres {
    set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $d < $best} {
      set best $d
      set nearest $island
    }
  }
  if {$best eq ""} {
    break
  }
  set class [expr {$y < $band_top ? "band" : "above"}]
  set limit [expr {$class eq "band" ? $limit_band : $limit_above}]
  dict incr counted $class
  set d_um [um $best]
  if {$d_um > $limit} {
    dict incr over $class
    if {[dict get $over $class] <= 10} {
      miss [format "%s (%s at %.1f, %.1f um) lies %.1f um from island %s, over %.0f um" \
        $name $class [um $x] [um $y] $d_um $nearest $limit]
    }
  }
  if {$d_um > [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $d_um $name $nearest [um $x] [um $y]]
  }
}
foreach class {above band} {
  set limit [expr {$class eq "band" ? $limit_band : $limit_above}]
  lassign [dict get $worst $class] d name nearest x y
  set label [expr {$class eq "band" ? "in the pass-through band" : ($level eq "part" ? "above the band" : "outside the band")}]
  if {[dict get $counted $class] == 0} {
    if {$class eq "above"} {
      miss "no standard cell counted"
    }
    continue
  }
  puts [format "distance %s: %d cells, worst %s at %.1f, %.1f um, %.1f um from island %s (limit %.0f um), %d over" \
    $label [dict get $counted $class] $name $x $y $d $nearest $limit [dict get $over $class]]
}

# --- spare rows, the state last
set rows [dict create]
foreach island [lsort [dict keys $islands]] {
  foreach member [lsort -index 1 [lmap m [dict get $islands $island] {list [lindex $m 0] [[lindex $m 1] getName] [lindex $m 1]}]] {
    lassign $member kind name inst
    lassign [$inst getLocation] x y
    set clock_net "-"
    set chain "-"
    set index "-"
    if {$kind eq "ff"} {
      set net [[$inst findITerm CLK] getNet]
      set clock_net [expr {$net eq "NULL" ? "open" : [$net getName]}]
      if {[dict exists $position $name]} {
        lassign [dict get $position $name] chain index length
        set index "$index of $length"
      }
    }
    set state [expr {[dict exists $used $name] ? "used" : "free"}]
    dict set rows $name [list $island $name [cell_of $inst] [format %.2f [um $x]] [format %.2f [um $y]] \
      [$inst getOrient] $clock_net $chain $index $state]
  }
}

# --- against the table from before the ECO
set reference_file [env_or SPARE_REFERENCE ""]
if {$reference_file ne ""} {
  if {![file isfile $reference_file] || ![file readable $reference_file]} {
    fail "reference table $reference_file not found"
  }
  set channel [open $reference_file r]
  set reference [dict create]
  set number 0
  foreach line [split [string trimright [read $channel] \n] \n] {
    incr number
    if {[string match "#*" $line] || [string match "island\t*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] < 9} {
      fail "reference table $reference_file: line $number is not a spare's row ($line)"
    }
    dict set reference [lindex $fields 1] [lrange $fields 0 8]
  }
  close $channel
  set moved 0
  dict for {name row} $rows {
    if {![dict exists $reference $name]} {
      miss "$name is not in the reference table"
      incr moved
    } elseif {[lrange $row 0 8] ne [dict get $reference $name]} {
      miss "$name is now '[join [lrange $row 2 8] { }]', the reference table gives '[join [lrange [dict get $reference $name] 2 8] { }]'"
      incr moved
    }
  }
  dict for {name row} $reference {
    if {![dict exists $rows $name]} {
      miss "$name of the reference table is gone"
      incr moved
    }
  }
  if {$moved == 0} {
    puts "ok spare: [dict size $rows] spares with the reference table's cell, place, orientation, clock net and chain position"
  }
}

# --- the spare table of the hand-off
if {[env_or SPARE_TABLE ""] ne ""} {
  set out [open $::env(SPARE_TABLE) w]
  set source [file tail $db_file]
  if {$used_file ne ""} {
    append source " and [file tail $used_file]"
  }
  puts $out "# spare cells of [$block getName] ($level), from $source, written by scripts/spare_check.tcl"
  # Write the state column only with a used list, because the island maps
  # read a table of nine columns and every spare is free without one.
  set columns [expr {$used_file eq "" ? 8 : 9}]
  puts $out [join [lrange {island instance cell x_um y_um orient clock_net chain position state} 0 $columns] \t]
  dict for {name row} $rows {
    puts $out [join [lrange $row 0 $columns] \t]
  }
  close $out
  puts "spare table: $::env(SPARE_TABLE)"
}

if {$misses > 0} {
  puts "FAIL spare: $misses misses on $level"
  exit 1
}
if {$used_file eq ""} {
  puts "PASS spare: $level"
} else {
  set used_cells [llength [lsearch -all [lmap row [dict values $rows] {lindex $row end}] used]]
  puts "PASS spare: $level, $used_cells used and [expr {[dict size $rows] - $used_cells}] free spares after [file tail $used_file]"
}
