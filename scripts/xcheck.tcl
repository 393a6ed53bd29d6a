#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts "xcheck: usage: xcheck.tcl NAME SIM_LOG SIM_STATUS"
  exit 2
}
lassign $argv name log status

set lines {}
if {[file readable $log]} {
  set channel [open $log r]
  foreach line [split [read $channel] "\n"] {
    if {[string match "XCHECK *" $line]} {
      lappend lines $line
    }
  }
  close $channel
}

# verdict, and sample counts that show the bench ran past the reset
set verdict ""
set samples 0
foreach line $lines {
  if {$line eq "XCHECK PASS" || $line eq "XCHECK FAIL"} {
    set verdict $line
  } elseif {[regexp {^XCHECK samples: ([0-9]+) clk, ([0-9]+) cfg_clk, ([0-9]+) signals unknown$} $line -> core cfg unknown]} {
    set samples [expr {$core > 0 && $cfg > 0}]
  }
}

foreach line $lines {
  if {![regexp {^XCHECK (PASS|FAIL)$} $line]} {
    puts "  [string range $line 7 end]"
  }
}
if {$verdict eq "XCHECK PASS" && $samples && $status == 0} {
  puts "PASS xcheck $name: no control output unknown after reset"
  exit 0
}
if {$verdict eq ""} {
  puts "FAIL xcheck $name: the bench did not finish (exit status $status), see $log"
} elseif {!$samples} {
  puts "FAIL xcheck $name: no sample counts in $log"
} else {
  puts "FAIL xcheck $name: unknown control outputs or a quiet bench (exit status $status), see $log"
}
exit 1
