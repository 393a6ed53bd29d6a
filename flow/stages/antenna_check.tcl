source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start antenna_check

set stage [flow::env FLOW_ANTENNA_STAGE]
flow::read_kit {}
read_def [flow::results $stage.def]

set report [flow::report_file $stage.antenna_check.rpt]
set count [check_antennas -report_file $report]
puts "flow: $stage has $count nets that break an antenna rule, see $report"
if {$count > 0 && [flow::env FLOW_ANTENNA_GATE 0]} {
  flow::fail "$stage breaks antenna rules on $count nets"
}
