# One tree for each clock. The partitions' timing views give the clock tree
# delay inside them, which the tree allows for, so that it reaches each
# partition's clk pin early by about that delay.
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew 0.15

estimate_parasitics -placement

# The tree leaves each partition within a tree's skew of its boundary
# registers, and is then tuned at each partition's clk pin.
set clock_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
foreach {inst_name clock_pin} $clock_blocks {
  flow::tune_block_clock $inst_name $clock_pin $clock_cells 1 {estimate_parasitics -placement}
}
