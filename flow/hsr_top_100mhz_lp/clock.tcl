# and2_0 keeps a site from its neighbours, as in the grade partition: its
# NPC layer stops 0.16 um short of one side over part of the cell, and a
# neighbour whose NPC reaches their common edge leaves a notch that breaks
# the 0.27 um NPC spacing (one such pair, beside a slew buffer, in the
# routed top with spare cells).
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1

# One tree for each clock. The partitions' timing views give the clock tree
# delay inside them, which the tree allows for, so that it reaches each
# partition's clk pin early by about that delay.
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_size 16 \
  {*}$router_args(cts)

estimate_parasitics -placement

# Boundary pairs are tuned as in release 1.0, but the round that may insert
# and raise buffers is run twice. A group of one partition can hang on a
# branch in its neighbour's area, which the neighbour's tuning then slows:
# the drain and reset registers of u_part0 went from -0.03 to -0.17 ns at ss
# when u_part1 was tuned after them, and sizing alone did not win it back.
set clock_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
foreach round {1 2} {
  foreach {inst_name clock_pin} $clock_blocks {
    flow::tune_block_clock $inst_name $clock_pin $clock_cells 1 flow::estimate_corners
  }
}

# new buffers legalized, then sized once more where they stand
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach {inst_name clock_pin} $clock_blocks {
  flow::tune_block_clock $inst_name $clock_pin $clock_cells 0 flow::estimate_corners
}
estimate_parasitics -placement
