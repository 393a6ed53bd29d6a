source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start 5_final

set ::clock_tree_built 1
flow::load [flow::env FLOW_ROUTED 4_route]
set_propagated_clock [all_clocks]

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
flow::check_supplies [list $power_net $ground_net]
flow::check_gate

# saved ahead of extraction, which drops the router's patches
flow::save 5_final

# each corner with its own extracted wires, kept for flat timing
foreach corner $corners {
  flow::extract $corner
  write_spef [flow::results 5_final.$corner.spef]
  flow::report_corner 5_final $corner
  report_clock_skew -corner $corner > [flow::report_file 5_final.skew.rpt.$corner]
  report_clock_latency -include_internal_latency -corner $corner > [flow::report_file 5_final.latency.rpt.$corner]
}
foreach corner $corners {
  read_spef -corner $corner [flow::results 5_final.$corner.spef]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow::report_file 5_final.drv.rpt]
