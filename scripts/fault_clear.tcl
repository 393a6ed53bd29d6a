#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts "fault_clear: usage: fault_clear.tcl NAME SIM_LOG SIM_STATUS"
  exit 2
}
lassign $argv name log status

# the bench's own lines, wherever the simulator puts them
set lines {}
if {[file readable $log]} {
  set channel [open $log r]
  foreach line [split [read $channel] "\n"] {
    set start [string first "FAULT CLEAR " $line]
    if {$start >= 0} {
      lappend lines [string trimright [string range $line $start end]]
    }
  }
  close $channel
}

set passes {}
set case_lines 0
set faults {}
foreach line $lines {
  if {[regexp {^FAULT CLEAR PASS: ([0-9]+) cases, ([0-9]+) with the bit left set, ([0-9]+) cleared$} $line -> cases set cleared]} {
    lappend passes [list $cases $set $cleared]
  } elseif {[regexp {^FAULT CLEAR case [0-9]+: } $line]} {
    incr case_lines
  } elseif {[regexp {^FAULT CLEAR (phase [0-9]+|landing): } $line]} {
    puts "  [string range $line 12 end]"
  } else {
    lappend faults $line
  }
}

if {[llength $faults] > 0} {
  puts "FAIL fault clear $name: [lindex $faults 0] (exit status $status), see $log"
  exit 1
}
if {[llength $passes] != 1} {
  puts "FAIL fault clear $name: [llength $passes] PASS lines, the bench did not finish (exit status $status), see $log"
  exit 1
}
lassign [lindex $passes 0] cases set cleared
if {$cases == 0 || $cases != $case_lines || $set + $cleared != $cases || $set == 0 || $cleared == 0} {
  puts "FAIL fault clear $name: $cases cases counted, $case_lines case lines, $set set and $cleared cleared, see $log"
  exit 1
}
if {$status != 0} {
  puts "FAIL fault clear $name: exit status $status after the PASS line, see $log"
  exit 1
}
puts "PASS fault clear $name: $cases cases, $set with the bit left set, $cleared cleared"
