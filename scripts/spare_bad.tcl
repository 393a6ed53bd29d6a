# Bad inputs of the own spare-cell check, run in the router: one fault made
# on a copy of a database, which the check must then fail.
#
#   SPARE_DB=in.odb SPARE_BAD=CASE SPARE_OUT=out.odb ROUTER spare_bad.tcl
#
#   removed  the cells of island i11 (partition) or a4 (top) taken out
#   untied   the first input of that island's nand2_0 moved off the tie to a
#            net of its own
#   band     that island moved down into the pass-through band
#   clock    that island's ff_0 clocked from a clock gate's output
#   q_load   that island's ff_0 driving a gate input of the next island as well
#   chain_end that island's ff_0 moved to the end of its chain
#   inverted that island's ff_0 reaching the next link through the next
#            island's inv_0

proc fail {message} {
  puts "FAIL spare_bad: $message"
  exit 1
}
foreach name {SPARE_DB SPARE_BAD SPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set island [expr {[$block findInst u_part0] eq "NULL" ? "i11" : "a4"}]
set members {}
foreach inst [$block getInsts] {
  if {[string match spare_${island}_* [$inst getName]]} {
    lappend members $inst
  }
}
if {[llength $members] != 16} {
  fail "island $island holds [llength $members] cells, not 16"
}
switch -- $::env(SPARE_BAD) {
  removed {
    foreach inst $members {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          $net setDoNotTouch 0
        }
      }
    }
    foreach inst $members {
      odb::dbInst_destroy $inst
    }
    puts "spare_bad: island $island removed"
  }
  untied {
    set gate [$block findInst spare_${island}_nand2_0]
    set net [odb::dbNet_create $block spare_bad_open]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        [$iterm getNet] setDoNotTouch 0
        $gate setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        puts "spare_bad: [$gate getName]/[[$iterm getMTerm] getName] untied"
        break
      }
    }
  }
  band {
    set core [$block getCoreArea]
    set y0 [[lindex $members 0] getBBox]
    set low [$y0 yMin]
    foreach inst $members {
      set low [expr {min($low, [[$inst getBBox] yMin])}]
    }
    set shift [expr {$low - [$core yMin] - 4 * 2720}]
    if {[$block findInst u_part0] ne "NULL"} {
      set shift [expr {$low - [[[$block findInst u_part0] getBBox] yMin] - 4 * 2720}]
    }
    foreach inst $members {
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y - $shift}]
    }
    puts "spare_bad: island $island moved down by [expr {$shift / 1000.0}] um"
  }
  clock {
    set flop [$block findInst spare_${island}_ff_0]
    set gated ""
    foreach inst [$block getInsts] {
      if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        break
      }
    }
    if {$gated eq "" || $gated eq "NULL"} {
      fail "no clock gate found"
    }
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $gated
    puts "spare_bad: [$flop getName] clocked from [$gated getName]"
  }
  q_load {
    set flop [$block findInst spare_${island}_ff_0]
    set other [expr {$island eq "i11" ? "i12" : "a5"}]
    set gate [$block findInst spare_${other}_inv_0]
    set pin [$gate findITerm A]
    [$pin getNet] setDoNotTouch 0
    $gate setDoNotTouch 0
    $pin disconnect
    $pin connect [[$flop findITerm Q] getNet]
    puts "spare_bad: [$flop getName]/Q also drives [$gate getName]/A"
  }
  chain_end {
    # the flop S between A and B is taken out (A's link goes on to B), put
    # after the chain's last flop L, and drives the scan output
    set flop [$block findInst spare_${island}_ff_0]
    set scd [$flop findITerm SCD]
    set in_net [$scd getNet]
    set q_net [[$flop findITerm Q] getNet]
    set next ""
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      fail "[$flop getName]/Q drives no scan input directly"
    }
    $next disconnect
    $next connect $in_net
    # the chain's end: the scan output whose net the walk reaches last
    set chain ""
    foreach bterm [$block getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set port_net [$bterm getNet]
        set driver ""
        foreach iterm [$port_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        while {$driver ne "" && ![string match *__sdf* [[$driver getMaster] getName]]} {
          set input [$driver findITerm A]
          set driver ""
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            foreach iterm [[$input getNet] getITerms] {
              if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
              }
            }
          }
        }
        if {$driver ne ""} {
          set chain $bterm
          set last $driver
          break
        }
      }
    }
    if {$chain eq ""} {
      fail "no scan output driven by a flop found"
    }
    $scd disconnect
    $scd connect [[$last findITerm Q] getNet]
    $chain disconnect
    $chain connect $q_net
    puts "spare_bad: [$flop getName] moved after [$last getName] to end at [$chain getName]"
  }
  inverted {
    set flop [$block findInst spare_${island}_ff_0]
    set q_net [[$flop findITerm Q] getNet]
    set next ""
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      fail "[$flop getName]/Q drives no scan input directly"
    }
    set other [expr {$island eq "i11" ? "i12" : "a5"}]
    set gate [$block findInst spare_${other}_inv_0]
    $gate setDoNotTouch 0
    foreach pin_name {A Y} {
      set pin [$gate findITerm $pin_name]
      if {[$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 0
        $pin disconnect
      }
    }
    set inverted [odb::dbNet_create $block spare_bad_inverted]
    [$gate findITerm A] connect $q_net
    [$gate findITerm Y] connect $inverted
    $next disconnect
    $next connect $inverted
    puts "spare_bad: [$flop getName]/Q reaches its next link through [$gate getName]"
  }
  default {
    fail "SPARE_BAD must be removed, untied, band, clock, q_load, chain_end or inverted"
  }
}
write_db $::env(SPARE_OUT)
