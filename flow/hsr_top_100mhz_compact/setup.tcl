set design_name hsr_top
set netlist_file build/synth/hsr_top_100mhz_lp/hsr_top.v
set sdc_file constraints/hsr_top_100mhz.func.sdc

# run-time copies of the SRAM views
# The LEF gets an antenna gate area on each input, which it lacks, so that
# the router protects the nets into the macro. The Liberty loses the 0.04 ns
# slew limit of the address and mask pins, which no cell meets and which
# stops repair. The constraints hold those pins to 0.5 ns instead.
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set view_dir [flow::results sram]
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

# The compact outline (Specification, section Release 4.0: compact top). The
# core is as wide as the SRAM row with gaps of 60.5 um, about 30 um at its
# ends, so that the gaps keep 60 um once the macros stand on sites; that
# leaves 101 um west and 131 um east of the partition row. Above the
# partitions, 164 um ask for 170.26 um on the SRAMs' 6.9 um grid: the
# boundary columns from 18 to 58 um, the merger's FIFO fenced flatter from
# 64 to 144 um (440 x 80 um) over u_part3 and the east strip, and the
# capture rows 14 um under the SRAMs. The loader strip's 98 um come to
# 98.64 on the rows. The die is 2,172.58 x 1,126.08 um, 2,446,527 um2.
# With 150 um between partitions and SRAMs, global routes at placement ran
# 1,812 to 2,328 gcell edges over in that strip's horizontal layers,
# against 232 in release 3.0's 200 um, and 170 um brought that to 199
# (record Compact top, runs compact-try-2, compact-try-4 and compact-try-5).
set west_strip 100.0
set east_strip 120.0
set middle_strip 164.0
set north_strip 98.0
set sram_gap_min 60.5
set fifo_width 440.0
set fifo_height 80.0

# floorplan targets of the compact top, held by scripts/check_floorplan.tcl
# with the die-area goal of its limits
set floorplan_aspect {1.8 2.2}

# corners, setup at ss and hold at ff
set corners {ss ff}
set derates {0.95 1.05}

# timing views, the SRAM's typical one at every corner
set extra_libs(ss) [list build/pnr/hsr_part_100mhz_compact/views/hsr_part_ss.lib $sram_lib]
set extra_libs(ff) [list build/pnr/hsr_part_100mhz_compact/views/hsr_part_ff.lib $sram_lib]
set extra_libs(tt) [list build/pnr/hsr_part_100mhz_compact/views/hsr_part_tt.lib $sram_lib]

# The test ports are left free in the flow's copy of the constraints:
# scan_en so that shift paths get hold repair, and scan_mode so that its net
# across the die to the partitions and the reset gates gets buffered, which
# a constant net does not.
set test_ports {scan_en scan_mode}

# partitions whose clk pin the tree drives early by their own insertion
set clock_blocks {u_part0 clk u_part1 clk u_part2 clk u_part3 clk}

# Signal and clock wires keep to met1 to met4, and met5 carries the grid
# alone. met5 is thick, so a long run of it to a single small gate breaks
# its side-area antenna ratio, whose limit a diode lifts too little to help:
# sign-off's check found up to fourteen such broadcast and merger nets.
set signal_layers met1-met4
set clock_layers met3-met4

# supplies, named as the partition's
set power_net VPWR
set ground_net VGND

# scan chains, 0 to 6 on clk and 7 on cfg_clk alone
set scan_enable scan_en
set scan_clocks {clk 7 cfg_clk 1}
set scan_max_length 500
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
# Neither a synchronizer's first stage nor a spare flop ends a chain: a fix
# may make a spare the first stage of a synchronizer (Specification, section
# Spare cells).
set scan_end_avoid {sync[./\\]+stage1|^spare_}

# placement
set output_buffer sky130_fd_sc_hd__buf_4
# Slew is repaired to 30% under the limit at placement: sign-off's
# extraction read the broadcast's long nets up to a fifth slower than the
# flow's.
set slew_margin 30
# The compact strips hold the same cells in less room: at 0.35 the loader
# no longer fitted its strip, and a part of its rebase datapath went
# through the SRAM gaps into the strip below, -2.19 ns at placement (run
# compact-try-1); at 0.45 it keeps to its strip, -0.66 ns at placement
# and +0.125 ns after the tree (run compact-try-2).
set place_density 0.45
# The placer's own repairs are dropped. Made while the cells were still
# spread out, they strung buffers along the pass-through and broadcast nets
# and doubled the buffer area.
set place_keep_repairs 0
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set macro_orientations [list hsr_part R0 $sram_cell MX]

# Global routing keeps less room on the lower layers, where pins and rails
# are. Cells fill a small share of the top's rows, so met1 keeps more room
# than in the partition.
set route_adjustments {met1 0.35 met2 0.35 met3 0.1 met4 0.1}

# floorplan targets, held by scripts/check_floorplan.tcl
set pin_sides {
  pt_in*   west  met3
  pt_out*  east  met3
  res_*    east  met3
  *        north met2
}
set pin_pairs {pt_in pt_out}
set end_stages {u_pt_west pt_in u_pt_east pt_out}

# clock tree and repair
set hold_margin 0.05

# Hold fixes stand at the end point or after the fork: no hold cell drives
# a net that also reaches a load with less than 1.0 ns of setup slack at
# ss, and none stands on res_ready's trunk (flow/stages/hold_rule.tcl,
# checked by scripts/hold_rule.tcl). Release 2.2 had one there.
set hold_fork_slack 1.0
set hold_fork_ports {res_ready}

# Leaves of up to 16 flops (clock.tcl), aimed a little under the flow's
# 0.21 ns slew bound at ss.
set clock_leaf_slew 0.2

# The boundary registers behind no clock gate are split into clusters of
# registers within 100 um of each other, each with its own clock buffer.
set clock_group_reach 100

# Sign-off holds register clock pins to 150 ps at the typical corner, which
# on the routed top read 0.63 times the flow's slew at the slow corner. The
# clock tuning keeps the boundary registers to 0.21 ns at the slow corner,
# about 133 ps at the typical one.
set clock_slew_limit 0.21

# Setup repair after the tree and at global route changes only the paths
# that fail. A repair of the whole design rebuffered the broadcast into the
# rows beside the boundary registers, which then overflowed.
set repair_failing_paths_only 1

# The repair after the tree sizes cells and swaps pins, since the repair of
# failing paths alone makes no move on placement estimates there.
set tree_repair_sizing_only 1

# On global routes the top's clock to the partitions reads 0.1 to 0.2 ns off
# its extracted arrival, and a margin there padded some 280 drain paths that
# keep 0.25 ns of hold once extracted. Hold at global route is therefore
# repaired where it fails only, with a margin just under zero so that ends
# that meet it get no padding, and the routed design is checked on extracted
# wires.
set route_hold_margin -0.001

# The routed design is repaired on extracted wires, with margins for the
# difference between this extraction and sign-off's, which read the slew of
# long nets up to a quarter higher.
set eco_hold_margin 0.02
set eco_setup_margin 0.05
set eco_slew_margin 20
set eco_rounds 6
set antenna_buffer sky130_fd_sc_hd__buf_16
