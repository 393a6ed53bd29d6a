source [file join [file dirname [info script]] .. hsr_top setup.tcl]

# the top of release 1.1, made from the routed top of release 1.0 by the
# functional ECO of the tile signature
set netlist_file build/synth/hsr_top_eco1/hsr_top.v
set eco_start build/pnr/hsr_top/4_eco.odb
set eco_start_def build/pnr/hsr_top/4_eco.def
set eco_start_spef build/pnr/hsr_top/eco/final.CORNER.spef
set eco_edits build/eco1/edits.tcl

# placement of the new cells, boxes in eco.tcl
# The unit's box takes the copies of merger gates too, which serve the
# unit alone and would otherwise seek the FIFO's fence.
set eco_box_cells {u_signature/* eco1/u_signature/* eco1/u_merger/*}
set eco_box_width 240.0
set eco_box_height 120.0
set eco_clear_margin 40.0
set eco_place_passes 40
set eco_density 0.5

# nets that new pins may join
set eco_max_loads 16
set eco_max_clock_loads 28
set eco_leaf_size 12
# the bridge's hold gate drives its 28 flops through one clkbuf_16, which
# takes the ten new bits of the write data as well
set eco_max_gated_loads 40
# A clock gate that drives a few clock buffers beside it, and one of these
# with twelve flops, take about 1.0 ns at ss (runs eco-try-2 and 3).
set eco_gate_delay 1.0
# A new gate's branch must stand near it: a branch 880 um away left the
# leaf's own gates at 0.46 ns of slew.
set eco_branch_reach 400.0
set eco_clock_buffer sky130_fd_sc_hd__clkbuf_8
set eco_boundary_pattern {boundary|part_bcast|part_drain|part_reset}
set eco_input_buffer sky130_fd_sc_hd__buf_2

# boundary register pairs, held within 0.1 ns by the flat check, whose
# reading lay up to 4 ps off the flow's; the buffers' typical delays at ss
# with a short net
set eco_offset_limit 0.092
set eco_offset_target 0.05
set eco_offset_reach 300.0
set eco_offset_trials 8
# cells ahead of a partition's clock pin, as in the routed top's ECO
set eco_pin_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set eco_offset_buffers {sky130_fd_sc_hd__clkbuf_1 0.20 sky130_fd_sc_hd__clkbuf_2 0.18 sky130_fd_sc_hd__clkbuf_4 0.17 sky130_fd_sc_hd__clkbuf_8 0.17}
