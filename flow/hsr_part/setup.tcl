set design_name hsr_part
set netlist_file build/synth/hsr_part/hsr_part.v
set sdc_file constraints/hsr_part.func.sdc

# corners: setup at ss, hold at ff
set corners {ss ff}
set derates {0.95 1.05}

# scan_en is left free in the flow's copy of the constraints, so that shift
# paths get hold repair. scan_mode stays at 0: it is static in both modes, and
# freeing it only times false paths through the reset tree.
set test_ports {scan_en}

# The views record the clock arrival at the registers behind these ports,
# whose partners at the top are clocked to match. The pass-through and the
# test ports have none.
set view_clock_port clk
set view_register_ports {bc_* dr_* rst_n}

# The registers behind the ports are clocked within 50 ps of each other,
# because the offset of each boundary pair at the top comes on top of their
# spread, and the pairs are held to 0.1 ns. With 150 ps the spread at ss
# reached 0.16 ns.
set clock_max_skew 0.05

# routing
set signal_layers met1-met4
set clock_layers met3-met4

# supplies
set power_net VPWR
set ground_net VGND

# scan
set scan_enable scan_en
set scan_clocks {clk 8}
set scan_max_length 500
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_end_avoid {}

# placement
set output_buffer sky130_fd_sc_hd__buf_4
set slew_margin 0
set place_density 0.72
set place_keep_repairs 1
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set macro_orientations {}

# global routing: less room on the lower layers, where pins and rails are
set route_adjustments {met1 0.5 met2 0.4 met3 0.2 met4 0.15}

# floorplan targets, held by scripts/check_floorplan.tcl
set floorplan_utilization 0.50
set pin_sides {
  pt_in*   west  met3
  pt_out*  east  met3
  *         north met2
}
set pin_pairs {pt_in pt_out}
set pt_band_rows 37
set band_max_density 0.35

# clock tree and repair
set hold_margin 0.1
set route_hold_margin 0.1
