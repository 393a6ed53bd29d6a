lassign $argv block out threads file_list sdc
if {$sdc eq ""} {
  set sdc constraints/$block.func.sdc
}
if {$block ni {hsr_part hsr_top}} {
  error "synth.tcl: block must be hsr_part or hsr_top, not '$block'"
}
file mkdir $out
set_thread_count $threads

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cells $kit/sky130_fd_sc_hd
set sram sky130_sram_1kbyte_1rw1r_32x256_8

# libraries, macros last
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
if {$block eq "hsr_top"} {
  read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# wires from the technology, not from a wire load model
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
if {$block eq "hsr_top"} {
  read_lef $kit/sky130_sram_macros/lef/$sram.lef
}

# cells kept out of the netlist
# Scan flops come in only through scan insertion, which swaps plain flops
# for them. Enable flops are barred because enabled banks are clock gated
# and their scan twin is the slowest flop of the kit. Latches, the gate
# without a test enable and the clock cells are not for the data path.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dfbb*
  sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebufn_*
  sky130_fd_sc_hd__macro_sparecell
}

# registers as written, so that the netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set channel [open $file_list]
set sources [split [string trim [read $channel]] \n]
close $channel
if {$block eq "hsr_top"} {
  read_rtl -top $block -blackbox hsr_part {*}$sources
} else {
  read_rtl -top $block {*}$sources
}

# hierarchy
# The top keeps its units, so that the floorplan finds the store, the
# SRAM wrappers and the per-partition registers by their instance paths.
# The partition is built flat.
if {$block eq "hsr_top"} {
  set units {
    hsr_loader hsr_store hsr_sram_256x32 hsr_sequencer hsr_watchdog
    hsr_merger hsr_regs hsr_cfg_bridge hsr_pt_stage
  }
  # the tile signature of release 1.1 is a unit of its own
  if {[lsearch -glob $sources */hsr_signature.sv] >= 0} {
    lappend units hsr_signature
  }
  set_keep_hierarchy $units
}

read_sdc -read_dir /opt/signoff $sdc

# the kit clock gates of hsr_clock_gate stay, also one whose enable is constant
set gates [get_cells -hierarchical *u_cell]
if {[llength $gates] == 0} {
  error "synth.tcl: no clock gate of the kit found in $block"
}
set_dont_touch $gates

synthesize -stages $out/stages

# results
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 10 -digits 3 > $out/paths.rpt
report_cell_usage -flat > $out/cells.rpt
report_check_types -violators > $out/drv.rpt
report_self_check > $out/self_check.rpt
write_register_record $out/registers.tsv

# cell counts by kind
set count [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0 logic 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr count cells
  if {[regexp {__s?e?df} $name]} {
    dict incr count flops
  } elseif {[regexp {__s?dlclkp_} $name]} {
    dict incr count clock_gates
  } elseif {[regexp {__(clk)?buf_} $name]} {
    dict incr count buffers
  } elseif {[regexp {__(clk)?inv_} $name]} {
    dict incr count inverters
  } elseif {[regexp {__conb_} $name]} {
    dict incr count ties
  } elseif {![string match sky130_fd_sc_hd__* $name]} {
    dict incr count macros
  } else {
    dict incr count logic
  }
}
set channel [open $out/summary.rpt w]
dict for {kind number} $count {
  puts $channel [format "%-12s %7d" $kind $number]
}
puts $channel [format "%-12s %7.3f" worst_slack [worst_slack -max]]
puts $channel [format "%-12s %7.3f" total_slack [total_negative_slack -max]]
close $channel
write_netlist $out/$block.v
