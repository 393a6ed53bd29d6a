# boundary pairs on extracted wires, by sizing alone
set clock_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
foreach {inst_name clock_pin} $clock_blocks {
  flow::tune_block_clock $inst_name $clock_pin $clock_cells 0 {}
}

# slew and load on extracted wires, then hold at the fast corner and setup
# at the slow one, each on the paths that fail
repair_design -slew_margin $eco_slew_margin {*}$::router_args(repair_design)
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin {*}$::router_args(repair_setup)
