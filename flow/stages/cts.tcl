source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start 3_cts

flow::load 2_place
set_dont_use $dont_use_cells
flow::hook cts

estimate_parasitics -placement
flow::block_file clock
flow::spare_hold_flops
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup {*}$::router_args(repair_setup)
repair_timing -hold -hold_margin $hold_margin
flow::block_file recover 0
if {[info exists hold_fork_slack]} {
  source [file join $flow::root flow stages hold_rule.tcl]
  flow::hold_after_fork $hold_fork_slack $hold_fork_ports $hold_margin -placement
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew > [flow::report_file 3_cts.skew.rpt]
report_clock_latency > [flow::report_file 3_cts.latency.rpt]
flow::report_timing 3_cts
flow::save 3_cts
