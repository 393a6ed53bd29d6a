clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -sink_clustering_size 16 -max_slew 0.2 -no_timing \
  {*}$router_args(cts)

set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
