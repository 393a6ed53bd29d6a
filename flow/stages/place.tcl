source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start 2_place

flow::load 1_floorplan
set_dont_use $dont_use_cells
flow::block_file place 0
flow::hook place

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

flow::scan_stitch $scan_clocks $scan_max_length $scan_in_format $scan_out_format $scan_end_avoid
eliminate_dead_logic

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

# Partial blockages steer global placement only. They are taken out before
# legalization, which would otherwise treat the taps under them as faults.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring

# placement gate
global_connect
flow::check_endpoints
flow::check_macros $macro_orientations
flow::check_supplies [list $power_net $ground_net]
if {[catch {check_placement -verbose} message]} {
  flow::gate_miss "check_placement: $message"
}
flow::check_gate

estimate_parasitics -placement
flow::report_timing 2_place
flow::save 2_place

flow::route_setup
global_route -allow_congestion -verbose -congestion_report_file [flow::report_file 2_place.congestion.rpt]
