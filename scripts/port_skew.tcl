# Spread of the clock arrival at the registers behind a partition's ports
# (those that the views record), at ss on the late edge and at ff on the
# early one, from the final database with its extracted wires. It fails
# where the spread at either corner passes PORT_SKEW_MAX.
source [file join [file dirname [info script]] .. flow lib flow.tcl]
flow::start port_skew

set ::clock_tree_built 1
flow::load 5_final
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner [flow::results 5_final.$corner.spef]
}
set limit [flow::env PORT_SKEW_MAX 0.05]
set report [flow::report_file 5_final.port_skew.rpt]
set channel [open $report w]

set failed 0
foreach corner {ss ff} edge {max min} {
  set arrivals {}
  foreach port [get_ports $view_register_ports] {
    if {[get_property $port direction] eq "input"} {
      set registers [get_fanout -from $port -endpoints_only -flat]
    } else {
      set registers [get_fanin -to $port -startpoints_only -flat]
    }
    foreach register $registers {
      foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $register]] {
        if {[get_property $pin is_register_clock]} {
          lappend arrivals [list [get_property $pin arrival_${edge}_rise] [get_full_name $pin]]
        }
      }
    }
  }
  if {[llength $arrivals] == 0} {
    flow::fail "port skew: no register clock pin behind $view_register_ports"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  set spread [expr {$late - $early}]
  set line [format "%s %s: %d clock pins, arrival %.3f to %.3f ns, spread %.3f ns (at most %.3f)" \
    [expr {$spread <= $limit ? "ok" : "MISS"}] $corner [llength $arrivals] $early $late $spread $limit]
  puts $line
  puts $channel $line
  puts $channel "  earliest $early_pin"
  puts $channel "  latest $late_pin"
  if {$spread > $limit} {
    set failed 1
  }
}
close $channel
if {$failed} {
  flow::fail "port skew: the registers behind the ports spread over more than $limit ns"
}
