source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start 4_eco

set ::clock_tree_built 1
flow::load 4_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
flow::hook eco

# Gates that the antenna check of the routed design names get more gate
# area in the first round: a buffer is sized up, and any other cell gets
# that buffer in front.
set report [flow::report_file 4_route.antenna_check.rpt]
if {![file exists $report]} {
  flow::fail "$report is missing"
}
set channel [open $report]
set violations [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
    set net_name [string map {\\ {}} $net_name]
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    set pin_name [string map {\\ {}} $pin_name]
  } elseif {[string match *(VIOLATED)* $line]} {
    dict set violations $pin_name $net_name
  }
}
close $channel
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir [flow::results eco]

# Each round repairs the design on its own extracted wires, the slow
# corner's for setup and the fast corner's for hold, and routes what it
# changed. Later rounds take up what the new routes of the one before left:
# the wires of a new buffer were seen to extract a third slower than their
# estimate.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  foreach corner $corners {
    flow::extract $corner
    write_spef [flow::results eco/round$round.$corner.spef]
  }
  foreach corner $corners {
    read_spef -corner $corner [flow::results eco/round$round.$corner.spef]
  }
  flow::report_timing 4_eco_round$round

  # cells as routed, to find what the round changes
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {$round == 1} {
    dict for {pin_name net_name} $violations {
      set target ""
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        foreach candidate [$block getNets] {
          if {[string map {\\ {}} [$candidate getName]] eq $net_name} {
            set net $candidate
          }
        }
      }
      if {$net eq "NULL"} {
        flow::fail "antenna net $net_name is not in the design"
      }
      foreach iterm [$net getITerms] {
        if {"[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" eq $pin_name} {
          set target $iterm
        }
      }
      if {$target eq ""} {
        flow::fail "antenna pin $pin_name is not on net $net_name"
      }
      set inst [$target getInst]
      if {[string match *__buf_* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] $antenna_buffer
      } else {
        set box [$inst getBBox]
        insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins [$inst getName]/[[$target getMTerm] getName]] \
          -location [list [flow::um [$box xMin]] [flow::um [$box yMin]]] -buffer_name antenna_gate -net_name antenna_net
      }
    }
    puts "flow: eco gives [dict size $violations] antenna pins more gate area"
  }
  flow::block_file eco

  # Only new and resized cells move into legal places.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] \
        && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # the wires of every net whose pins were added, resized or moved are routed again
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "flow: eco round $round changed $changed cells and routes [dict size $nets] nets again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [flow::report_file 4_eco.drc.rpt]

  # Rerouted long nets can break the antenna rules again.
  for {set pass 0} {$pass < 3 && [check_antennas -report_file [flow::report_file 4_eco.antenna.rpt]] > 0} {incr pass} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc [flow::report_file 4_eco.drc.rpt]
  }
  if {$changed == 0} {
    break
  }
}

# The last round's new wires are extracted once more. Every pin on a net
# that a cell of this level drives must keep a tenth of its slew limit, so
# that sign-off's extraction, which reads some long nets slower, cannot push
# it over. Nets that a partition or a port drives are only reported, since
# their drivers lie outside this level.
foreach corner $corners {
  flow::extract $corner
  write_spef [flow::results eco/final.$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [flow::results eco/final.$corner.spef]
}
flow::report_timing 4_eco_final
set slew_report [flow::report_file 4_eco_final.slew_reserve.rpt]
set slew_limit [sta::max_slew_check_limit]
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
report_check_types -max_slew -violators -digits 3 > $slew_report
set channel [open $slew_report]
set own {}
set outside {}
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  set reach 0
  foreach candidate [get_pins -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      set reach [expr {![[[$block findInst [get_full_name [get_cells -of_objects $candidate]]] getMaster] isBlock]}]
    }
  }
  if {!$reach} {
    lappend outside "$pin_name $slew"
  } else {
    lappend own "$pin_name $slew"
  }
}
close $channel
set_max_transition $slew_limit [current_design]
puts "flow: eco leaves [llength $own] pins driven at this level and [llength $outside] driven from outside it above 90% of the slew limit"
foreach item $outside {
  puts "flow: above 90% of the slew limit, driven from outside this level: $item"
}
if {[llength $own] > 0} {
  flow::fail "[llength $own] pins keep less than a tenth of their slew limit after the ECO, see $slew_report"
}
global_connect
check_placement -verbose
flow::save 4_eco
