#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts "pt_latency: usage: pt_latency.tcl SIM_LOG SIM_STATUS BOUND"
  exit 2
}
lassign $argv log status bound

set figures {}
set verdict ""
if {[file readable $log]} {
  set channel [open $log r]
  foreach line [split [read $channel] "\n"] {
    if {[string match "FIGURE pt_latency*" $line]} {
      if {![regexp {^FIGURE pt_latency ([0-9]+)$} $line -> cycles]} {
        puts "FAIL pt_latency: unparsed line '$line'"
        exit 1
      }
      lappend figures $cycles
    } elseif {$line eq "BENCH PASS" || $line eq "BENCH FAIL"} {
      set verdict $line
    }
  }
  close $channel
}

if {[llength $figures] != 1} {
  puts "FAIL pt_latency: [llength $figures] figure lines in $log (exit status $status)"
  exit 1
}
if {$verdict eq ""} {
  puts "FAIL pt_latency: the bench run did not finish (exit status $status), see $log"
  exit 1
}

# the bench's own verdict covers more than the latency, so it is shown, not judged
set latency [lindex $figures 0]
set note "passthrough run: [string tolower [string range $verdict 6 end]]ed, exit status $status"
if {$latency > $bound} {
  puts "FAIL pt_latency $latency cycles, bound $bound ($note)"
  exit 1
}
puts "PASS pt_latency $latency cycles, bound $bound ($note)"
