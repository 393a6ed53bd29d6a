set design_name hsr_top
set netlist_file build/synth/hsr_top/hsr_top.v
set sdc_file constraints/hsr_top.func.sdc

# run-time copies of the SRAM views
# The LEF gets an antenna gate area on each input, which it lacks, so that
# the router protects the nets into the macro. The Liberty loses the 0.04 ns
# slew limit of the address and mask pins, which no cell meets and which
# stops repair. The constraints hold those pins to 0.5 ns instead.
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set view_dir [flow::path build/pnr/hsr_top/sram]
file mkdir $view_dir

set sram_lef $view_dir/$sram_cell.lef
set channel [open $sram_dir/lef/$sram_cell.lef]
set text [read $channel]
close $channel
regsub -all {DIRECTION INPUT ;} $text "DIRECTION INPUT ;\n      ANTENNAGATEAREA 0.06 ;" text
set channel [open $sram_lef w]
puts -nonewline $channel $text
close $channel

set sram_lib $view_dir/${sram_cell}_TT_1p8V_25C.lib
set channel [open $sram_dir/lib/${sram_cell}_TT_1p8V_25C.lib]
set text [read $channel]
close $channel
regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text {} text
set channel [open $sram_lib w]
puts -nonewline $channel $text
close $channel

# corners, setup at ss and hold at ff
set corners {ss ff}
set derates {0.95 1.05}

# timing views, the SRAM's typical one at both corners
set extra_libs(ss) [list build/pnr/hsr_part/views/hsr_part_ss.lib $sram_lib]
set extra_libs(ff) [list build/pnr/hsr_part/views/hsr_part_ff.lib $sram_lib]

# scan_en is left free in the flow's copy of the constraints, so that shift
# paths get hold repair. scan_mode stays at 0: it is static in both modes, and
# freeing it only times false paths through the reset tree.
set test_ports {scan_en}

# routing
set signal_layers met1-met5
set clock_layers met3-met5

# supplies, named as the partition's
set power_net VPWR
set ground_net VGND

# scan chains, 0 to 6 on clk and 7 on cfg_clk alone
set scan_enable scan_en
set scan_clocks {clk 7 cfg_clk 1}
set scan_max_length 500
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_end_avoid {sync[./\\]+stage1}

# placement
set place_density 0.45
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set macro_orientations [list hsr_part R0 $sram_cell MX]

# global routing: less room on the lower layers, where pins and rails are
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1 met5 0.1}

# floorplan targets, held by scripts/check_floorplan.tcl
set pin_sides {
  pt_in*   west  met3
  pt_out*  east  met3
  res_*    east  met3
  *        north met2
}
set pin_pairs {pt_in pt_out}

# clock tree and repair
set hold_margin 0.05
