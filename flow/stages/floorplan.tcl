source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start 1_floorplan

flow::read_kit
flow::read_netlist
flow::read_constraints

flow::block_file floorplan
flow::hook floorplan

flow::scan_swap $scan_enable
report_design_area

flow::block_file pins
flow::block_file pdn
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

flow::save 1_floorplan
