# Bad inputs of the own spare-cell check, run in the router: one fault made
# on a copy of a database, which the check must then fail.
#
#   SPARE_DB=in.odb SPARE_BAD=removed|untied|band SPARE_OUT=out.odb ROUTER spare_bad.tcl
#
#   removed  the cells of island i11 (partition) or a4 (top) taken out
#   untied   the first input of that island's nand2_0 moved off the tie to a
#            net of its own
#   band     that island moved down into the pass-through band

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
  default {
    fail "SPARE_BAD must be removed, untied or band"
  }
}
write_db $::env(SPARE_OUT)
