# One tree for each clock. The partitions' timing views give the clock tree
# delay inside them, which the tree allows for, so that it reaches each
# partition's clk pin early by about that delay.
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  {*}$router_args(cts)

estimate_parasitics -placement

# The tree leaves each partition within a tree's skew of its boundary
# registers. Each group of them behind one clock gate, and those behind
# none, then get a clock buffer of their own, and these and the buffers at
# the partitions' clk pins are tuned pair by pair. Estimates of the plain
# wire values came out up to 0.13 ns off the extracted offsets at ss, so the
# tuning estimates each corner from its extraction rules where the router
# can.
set clock_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
foreach {inst_name clock_pin} $clock_blocks {
  flow::tune_block_clock $inst_name $clock_pin $clock_cells 1 flow::estimate_corners
}

# The new buffers are legalized, which moved some of them by tens of um,
# and then sized once more where they stand.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach {inst_name clock_pin} $clock_blocks {
  flow::tune_block_clock $inst_name $clock_pin $clock_cells 0 flow::estimate_corners
}
estimate_parasitics -placement
