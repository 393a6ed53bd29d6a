# Check of the rule that hold fixes stand at the end point or after the
# fork (flow/stages/hold_rule.tcl), in the flow's environment of a block
# that sets hold_fork_slack and hold_fork_ports:
#
#   HOLD_RULE_STAGE=5_final ROUTER scripts/hold_rule.tcl
#
# On 5_final the wires are the final extraction's at each corner; on an
# earlier stage they are estimated from the placement. It fails where a
# hold cell drives a net that forks to a load with less setup slack than
# hold_fork_slack, or stands on the trunk of a port in hold_fork_ports.
#
# HOLD_RULE_BAD makes a bad input in the session before the check:
#   trunk  a delay cell right behind the first port of hold_fork_ports
#   fork   a delay cell ahead of all loads of a net that forks to a load
#          under hold_fork_slack
source [file join [file dirname [info script]] .. flow lib flow.tcl]
flow::start hold_rule

set stage [flow::env HOLD_RULE_STAGE 5_final]
set bad [flow::env HOLD_RULE_BAD none]
if {$bad ni {none trunk fork}} {
  flow::fail "hold rule: HOLD_RULE_BAD is $bad, not none, trunk or fork"
}
foreach name {hold_fork_slack hold_fork_ports} {
  if {![info exists $name]} {
    flow::fail "hold rule: the block's setup does not set $name"
  }
}
set tree_built [expr {$stage ni {1_floorplan 2_place}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
flow::load $stage
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "5_final"} {
  foreach corner $corners {
    set spef [flow::results 5_final.$corner.spef]
    if {![file exists $spef]} {
      flow::fail "hold rule: $spef is missing"
    }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
source [file join $flow::root flow stages hold_rule.tcl]
set block [ord::get_db_block]
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1

if {$bad eq "trunk"} {
  set port [lindex $hold_fork_ports 0]
  if {$port eq ""} {
    flow::fail "hold rule: the block names no port for a bad trunk input"
  }
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] -buffer_name bad_trunk_hold -net_name bad_trunk_hold
  puts "hold rule: bad input, a $delay_cell behind port $port ahead of all its loads"
} elseif {$bad eq "fork"} {
  set chosen ""
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        set driven 1
      }
    }
    if {!$driven || [llength $loads] < 2 || [llength $loads] > 4} {
      continue
    }
    foreach load $loads {
      set slack [flow::load_setup_slack $load]
      if {$slack ne "" && $slack < $hold_fork_slack && $slack > 0} {
        set chosen [list $net $load $slack]
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    flow::fail "hold rule: no net forks to a load under $hold_fork_slack ns for a bad fork input"
  }
  lassign $chosen net load slack
  insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] -buffer_name bad_fork_hold -net_name bad_fork_hold
  puts [format "hold rule: bad input, a %s ahead of all loads of %s, among them %s at %+.3f ns" \
    $delay_cell [$net getName] [flow::load_name $load] $slack]
}

set cells [flow::hold_cells]
set trunk [flow::port_trunk_nets $hold_fork_ports]
set misses [flow::hold_fork_misses $hold_fork_slack $hold_fork_ports]
set report [flow::report_file $stage.hold_rule.rpt]
set channel [open $report w]
set line [format "hold rule: %s of %s, %d hold cells, %d nets on the trunks of %s, setup-critical under %.2f ns" \
  [flow::env FLOW_BLOCK] $stage [llength $cells] [dict size $trunk] \
  [expr {$hold_fork_ports eq {} ? "no port" : $hold_fork_ports}] $hold_fork_slack]
puts $line
puts $channel $line
foreach miss $misses {
  lassign $miss inst in_net out_net critical
  set loads {}
  foreach {load slack} $critical {
    lappend loads "[flow::load_name $load] [expr {$slack eq {} ? {no path} : [format {%+.3f ns} $slack]}]"
  }
  set line "MISS [$inst getName] ([[$inst getMaster] getName]) on [$in_net getName] drives [$out_net getName] to: [join $loads {; }]"
  puts $line
  puts $channel $line
}
if {[llength $misses] > 0} {
  puts $channel "MISS [llength $misses] hold cells stand before a fork with a setup-critical load"
  close $channel
  puts "MISS hold rule: [llength $misses] hold cells stand before a fork with a setup-critical load, see $report"
  exit 1
}
puts $channel "ok no hold cell stands before a fork with a setup-critical load"
close $channel
puts "ok hold rule: no hold cell stands before a fork with a setup-critical load"
