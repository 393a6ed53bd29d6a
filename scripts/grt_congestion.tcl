# Global route of a stage's database on its own, as the route stage starts
# it, to judge congestion before any detailed route:
#
#   GRT_STAGE=3_cts ROUTER scripts/grt_congestion.tcl
#
# in the flow's environment of a block. It writes the router's congestion
# report to reports/GRT_STAGE.grt_congestion.rpt, routes with congestion
# allowed so that the report is complete, and changes no database.
source [file join [file dirname [info script]] .. flow lib flow.tcl]
flow::start grt_congestion

set stage [flow::env GRT_STAGE 3_cts]
if {$stage ni {1_floorplan 2_place}} {
  set ::clock_tree_built 1
}
flow::load $stage
flow::route_setup
set report [flow::report_file $stage.grt_congestion.rpt]
file delete -force $report
global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $report
if {![file exists $report]} {
  set channel [open $report w]
  close $channel
}
puts "grt_congestion: $stage routed globally, report in $report"
