# Hold fixes at the end point or after the fork (Specification, section
# Release 4.0: compact top). A hold cell may delay only loads that can
# spare its delay: where the net that a hold cell drives forks to two or
# more loads and one of them keeps less setup slack than the block's
# hold_fork_slack at the slow corner, the cell stands on a net shared with
# a setup-critical load. The release 2.2 top had such a cell on res_ready,
# which took 1.17 ns from the res_ready paths. On the trunk of a port that
# the block names in hold_fork_ports, up to its first fork into logic, no
# hold cell stands at all.
#
# The procedures are sourced by the blocks that set hold_fork_slack, after
# each hold repair, and by scripts/hold_rule.tcl, which checks a finished
# layout.

# cells that hold repair puts in: named hold<N> by the repair, or delay
# cells off the clock network
proc flow::hold_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} $name] || [regexp {__dly(gate|metal)} $master]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc flow::hold_cell_nets {inst} {
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  return [list $in_net $out_net]
}

# setup slack at a load pin of the net, or at an output port
proc flow::load_setup_slack {object} {
  if {[string match *dbBTerm* $object]} {
    set pin [get_ports -quiet [$object getName]]
  } else {
    set pin [get_pins -quiet "[get_full_name [get_cells -quiet [[$object getInst] getName]]]/[[$object getMTerm] getName]"]
  }
  if {$pin eq ""} {
    return ""
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc flow::load_name {object} {
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Nets of the named input ports up to their first fork: from the port, each
# net with a single load that is a buffer or delay cell leads on to that
# cell's output net. A hold cell whose input is such a net stands before
# the fork and delays every load of the port, whatever their slack.
proc flow::port_trunk_nets {ports} {
  set trunk [dict create]
  set block [ord::get_db_block]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      flow::fail "hold rule: port $port has no net"
    }
    set net [$bterm getNet]
    while {$net ne ""} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set next ""
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
          lassign [flow::hold_cell_nets $inst] - out_net
          if {$out_net ne "" && ![dict exists $trunk [$out_net getName]]} {
            set next $out_net
          }
        }
      }
      if {$next eq ""} {
        break
      }
      dict set trunk [$net getName] 1
      set net $next
    }
  }
  return $trunk
}

# Hold cells before a fork with a setup-critical load, as a list of
# {cell in_net out_net {load slack ...}} with the critical loads. On the
# trunk of a named port every load counts as critical.
proc flow::hold_fork_misses {limit {ports {}}} {
  set misses {}
  set trunk [flow::port_trunk_nets $ports]
  foreach inst [flow::hold_cells] {
    lassign [flow::hold_cell_nets $inst] in_net out_net
    if {$in_net eq "" || $out_net eq "" || [$out_net getSigType] eq "CLOCK"} {
      continue
    }
    set on_trunk [dict exists $trunk [$in_net getName]]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$out_net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    if {[llength $loads] < 2 && !$on_trunk} {
      continue
    }
    set critical {}
    foreach load $loads {
      set slack [flow::load_setup_slack $load]
      if {$on_trunk || ($slack ne "" && $slack < $limit)} {
        lappend critical $load $slack
      }
    }
    if {[llength $critical] > 0} {
      lappend misses [list $inst $in_net $out_net $critical]
    }
  }
  return $misses
}

# The flow's rule: the critical loads of each such cell move ahead of it,
# so that the fork comes before the hold cell, and hold is repaired again
# with the fork's net kept as it is. Three passes at most; what is left is
# reported and found again by the check of the finished layout.
proc flow::hold_after_fork {limit ports hold_margin parasitics} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set misses [flow::hold_fork_misses $limit $ports]
    if {[llength $misses] == 0} {
      puts "hold rule: no hold cell stands before a fork with a load under $limit ns of setup slack"
      return
    }
    set kept {}
    foreach miss $misses {
      lassign $miss inst in_net out_net critical
      set names {}
      foreach {load slack} $critical {
        $load disconnect
        $load connect $in_net
        lappend names "[flow::load_name $load] ([expr {$slack eq {} ? {no path} : [format {%+.3f ns} $slack]}])"
      }
      puts "hold rule: pass $pass moves [join $names {, }] ahead of [$inst getName]"
      if {![$in_net isDoNotTouch]} {
        $in_net setDoNotTouch 1
        lappend kept $in_net
      }
    }
    if {[llength $parasitics] > 0} {
      estimate_parasitics {*}$parasitics
    }
    repair_timing -hold -hold_margin $hold_margin
    foreach net $kept {
      $net setDoNotTouch 0
    }
  }
  set misses [flow::hold_fork_misses $limit $ports]
  foreach miss $misses {
    lassign $miss inst
    puts "hold rule: [$inst getName] still stands before a fork with a setup-critical load"
  }
}
