namespace eval flow {
  variable gate_failures {}
}

proc flow::gate_miss {message} {
  variable gate_failures
  puts "FLOW-MISS: $message"
  lappend gate_failures $message
}

proc flow::check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set messages [utl::teeStringEnd]
  if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $messages -> count]} {
    flow::gate_miss "$count unconstrained endpoints"
  }
  if {[regexp {There (?:are|is) ([0-9]+) unclocked register} $messages -> count]} {
    flow::gate_miss "$count unclocked register pins"
  }
}

# macros: placed, fixed, on the grid, inside the core, apart from each other
proc flow::check_macros {{orientations {}}} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      flow::gate_miss "macro $name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      flow::gate_miss "macro $name is off the manufacturing grid"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow::gate_miss "macro $name lies outside the core"
    }
    foreach {pattern allowed} $orientations {
      if {[string match $pattern [[$inst getMaster] getName]] && [$inst getOrient] ni $allowed} {
        flow::gate_miss "macro $name is in [$inst getOrient], not one of $allowed"
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        flow::gate_miss "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "flow: checked [llength $macros] macros"
}

# every supply pin on a supply net of its kind, every supply net on the grid
proc flow::check_supplies {nets} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          flow::gate_miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow::gate_miss "$open supply pins unconnected in all"
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      flow::gate_miss "supply net $name is missing"
      continue
    }
    if {[llength [$net getBTerms]] == 0} {
      flow::gate_miss "supply net $name has no block pin"
    }
    if {[catch {check_power_grid -net $name} result]} {
      flow::gate_miss "supply net $name fails the grid check: $result"
    }
  }
}

proc flow::check_gate {} {
  variable gate_failures
  if {[llength $gate_failures] > 0} {
    flow::fail "[llength $gate_failures] gate checks missed"
  }
  puts "flow: gate checks passed"
}
