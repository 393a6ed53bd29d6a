# First round: boundary pairs on extracted wires, by sizing alone, then the
# full margins. Later rounds mend only what the new routes of the round
# before break, so that the stage ends on a round that changes nothing: a
# slew within the tenth of its limit that the final check keeps, and hold
# where it fails. Padding ends that meet hold narrowly, or sizing the clock
# again, made every round's routes change a few more.
if {$round == 1} {
  set clock_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  foreach {inst_name clock_pin} $clock_blocks {
    flow::tune_block_clock $inst_name $clock_pin $clock_cells pin {}
  }
  repair_design -slew_margin $eco_slew_margin {*}$::router_args(repair_design)
  repair_timing -hold -hold_margin $eco_hold_margin
} else {
  repair_design -slew_margin 10 {*}$::router_args(repair_design)
  repair_timing -hold -hold_margin -0.001
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$::router_args(repair_setup)
