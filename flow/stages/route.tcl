source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start 4_route

set ::clock_tree_built 1
flow::load 3_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
flow::hook route

flow::route_setup
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [flow::report_file 4_route.congestion.rpt]
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup {*}$::router_args(repair_setup)
repair_timing -hold -hold_margin $route_hold_margin
if {[info exists hold_fork_slack]} {
  source [file join $flow::root flow stages hold_rule.tcl]
  flow::hold_after_fork $hold_fork_slack $hold_fork_ports $route_hold_margin -global_routing
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
flow::report_timing 4_grt

# global-route parasitics of each corner, for flat timing at this stage
set grt_dir [flow::results grt]
file delete -force $grt_dir
file mkdir $grt_dir
estimate_parasitics -global_routing -spef_file $grt_dir/estimate.spef
foreach corner $corners {
  file rename $grt_dir/estimate_$corner.spef $grt_dir/4_grt.$corner.spef
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $grt_dir/4_grt.v

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [flow::report_file 4_route.drc.rpt]
global_connect
check_antennas -report_file [flow::report_file 4_route.antenna.rpt]
flow::save 4_route
