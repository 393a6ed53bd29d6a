# One tree from the clk pin. Its skew is held tight, through the router's
# own options, because the pin registers must be clocked near the mean
# arrival, which the port budgets count from and which the top drives clk
# early by.
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  {*}$router_args(cts)
