# First round: boundary pairs on extracted wires, by sizing, raises and
# insertions, then the full margins. Later rounds mend only what the new
# routes of the round before break, so that the stage ends on a round that
# changes nothing: a slew within the tenth of its limit that the final
# check keeps, and hold where it fails. Padding ends that meet hold
# narrowly, or sizing the clock again, made every round's routes change a
# few more.
# The pin buffer alone left u_part1's groups behind no gate 0.117 ns early
# at ss once the core reset of the register bridge moved the placement, so
# the first round takes the grade's kit of clock and delay buffers, and a
# block whose pairs miss 0.09 ns on the second round's wires is tuned once
# more.
set clock_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}

proc boundary_pairs_miss {inst_name clock_pin} {
  foreach corner {ss ff} {
    lassign [flow::block_offset_range $inst_name $clock_pin $corner] low high
    if {$low < -0.09 || $high > 0.09} {
      return 1
    }
  }
  return 0
}

if {$round == 1} {
  foreach {inst_name clock_pin} $clock_blocks {
    flow::tune_block_clock $inst_name $clock_pin $clock_cells 1 {}
  }
  repair_design -slew_margin $eco_slew_margin {*}$::router_args(repair_design)
  repair_timing -hold -hold_margin $eco_hold_margin
} else {
  if {$round == 2} {
    foreach {inst_name clock_pin} $clock_blocks {
      if {[boundary_pairs_miss $inst_name $clock_pin]} {
        flow::tune_block_clock $inst_name $clock_pin $clock_cells 1 {}
        puts "clock: $inst_name tuned again on the second round's wires"
      }
    }
  }
  repair_design -slew_margin 10 {*}$::router_args(repair_design)
  repair_timing -hold -hold_margin -0.001
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$::router_args(repair_setup)
