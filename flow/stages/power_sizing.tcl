# Power recovery by sizing, after timing repair on the tree: each buffer,
# inverter and logic cell of drive 2 or more goes one size down in its
# family, largest first, and stays there only where the worst setup slack
# through it keeps the stated margin at ss and every load on its output
# keeps the flow's slew margin. Clock cells, clock gates, flops, spares,
# port buffers and cells under dont_touch keep their size.
proc flow::sizing_family {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> size] && ![get_property $cell dont_use]} {
      lappend sizes [list $size $name]
    }
  }
  return [lsort -integer -index 0 -unique $sizes]
}

proc flow::sizing_candidate {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
    return 0
  }
  if {[regexp {^(spare_|input|output|clkbuf_|clkload|delaybuf|hold)} [lindex [split $name /] end]] ||
      [regexp {__(clkbuf|clkinv|clkdly|dlclkp|sdlclkp|dly|conb|diode|tap|fill|decap)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [regexp {_([2-9]|1[0-9])$} $master]
}

# worst setup slack at ss over the cell's output pins, and the worst slew
# at ss over the pins of the nets that it drives
proc flow::sizing_state {inst} {
  set slack 1e9
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [expr {min($slack, [get_property $pin slack_max])}]
    foreach other [[$iterm getNet] getITerms] {
      set load_pin [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
      foreach edge {rise fall} {
        set slew [expr {max($slew, [get_property $load_pin slew_max_$edge])}]
      }
    }
  }
  return [list $slack $slew]
}

proc flow::power_sizing {setup_margin slew_limit {passes 3}} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {[flow::power_sizing_pass $setup_margin $slew_limit $pass] == 0} {
      break
    }
  }
}

proc flow::power_sizing_pass {setup_margin slew_limit pass} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[flow::sizing_candidate $inst]} {
      regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive
      lappend candidates [list $drive $inst]
    }
  }
  set kept 0
  set tried 0
  foreach entry [lsort -integer -decreasing -index 0 $candidates] {
    set inst [lindex $entry 1]
    set master [[$inst getMaster] getName]
    set sizes [flow::sizing_family $master]
    set index [lsearch -exact -index 1 $sizes $master]
    if {$index <= 0} {
      continue
    }
    lassign [flow::sizing_state $inst] slack slew
    if {$slack < $setup_margin || $slew > $slew_limit} {
      continue
    }
    incr tried
    replace_cell [$inst getName] [lindex $sizes [expr {$index - 1}] 1]
    lassign [flow::sizing_state $inst] slack slew
    if {$slack < $setup_margin || $slew > $slew_limit} {
      replace_cell [$inst getName] $master
    } else {
      incr kept
    }
  }
  puts "flow: power sizing pass $pass took [llength $candidates] cells of drive 2 or more, tried $tried, kept $kept one size down"
  return $kept
}
