# Setup is repaired to 0.25 ns at ss on the routed top, the grade's flat
# target of +0.203 ns with room for the last round's new routes. With that
# repair alone, sign-off's extraction read 28.63 fF on the read data pin
# dout1[24] of u_sram3, over the 27.56 fF that the macro may drive, where
# the flow's extraction kept it under the limit and no buffer was added.
# Loads are therefore repaired to 10% under their limits.
set eco_setup_margin 0.25
if {"-cap_margin" ni $::router_args(repair_design)} {
  lappend ::router_args(repair_design) -cap_margin 10
}

source [file join [file dirname [info script]] .. hsr_top_100mhz_lp eco.tcl]

# A leaf split of the second round speeds the boundary drivers that keep
# the net, and sizing alone left u_part2's pairs at +0.114 ns at ss (run
# compact-5). In the third and fourth rounds a partition whose pairs still
# miss 0.09 ns is tuned again with insertions and raises.
if {$round == 3 || $round == 4} {
  foreach {inst_name clock_pin} $clock_blocks {
    if {[boundary_pairs_miss $inst_name $clock_pin]} {
      flow::tune_block_clock $inst_name $clock_pin $clock_cells 1 {}
    }
  }
}

# Useful skew at the loader's record registers, the flat setup loss of
# release 3.0 at its cause. The product gate's clock is delayed for the
# paths into the product registers (release 3.0's first round), and the
# paths out of them into rec_e0_c, rec_e1_c, rec_d_c and rec_e2_c_lo then
# came out worst at the top and flat: +0.057 ns, the capture registers'
# gated leaves 0.78 ns earlier than the launch's (run compact-2). In the
# first round each of their four gates gets a clock buffer ahead of it,
# the size that leaves the most setup slack into and out of its registers
# at ss. Clock delay buffers of 0.3 ns or more made these registers the
# latest of the domain and took the core-domain skew to 0.854 ns (run
# compact-4), so the choice is between clkbuf_1 and clkbuf_2. The same on
# the z product gate, whose capture from partial_z then came out worst
# (+0.153 ns, run compact-6), gave the routes of every round a new start
# and left +0.099 ns flat (run compact-7). Hold into them is met by the scan paths into their SCD pins,
# which the next round's hold repair pads.
proc gated_register_slack {gate} {
  set clock_pins {}
  foreach pin [get_fanout -from [get_pins $gate/GCLK] -endpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
  set registers [get_cells -of_objects $clock_pins]
  set into [get_property [find_timing_paths -to $registers -path_delay max -corner ss] slack]
  set out [get_property [find_timing_paths -from $registers -path_delay max -corner ss] slack]
  return [expr {min($into, $out)}]
}

if {$round == 1} {
  set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
  foreach name {u_e0_c_gate u_e1_c_gate u_e2_c_hi_gate u_e2_c_lo_gate} {
    set gate u_loader/$name.u_cell
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
      flow::fail "$gate is not in the design"
    }
    set before [gated_register_slack $gate]
    set box [$inst getBBox]
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $gate/CLK] \
      -location [list [flow::um [$box xMin]] [flow::um [$box yMin]]] -buffer_name record_clock_delay -net_name record_clock_delay]
    set buffer [get_full_name $buffer]
    set best ""
    foreach cell $delay_cells {
      replace_cell $buffer $cell
      set slack [gated_register_slack $gate]
      if {$best eq "" || $slack > [lindex $best 1]} {
        set best [list $cell $slack]
      }
    }
    if {[lindex $best 1] <= $before} {
      remove_buffers $buffer
      puts [format "clock: %s keeps its clock, no buffer ahead of it gains on %+.3f ns" $gate $before]
      continue
    }
    replace_cell $buffer [lindex $best 0]
    set_dont_touch $buffer
    puts [format "clock: %s ahead of %s, setup into and out of its registers from %+.3f to %+.3f ns" \
      [string map {sky130_fd_sc_hd__ {}} [lindex $best 0]] $gate $before [lindex $best 1]]
  }
}

# Hold fixes at the end point or after the fork, on this round's extracted
# wires (flow/stages/hold_rule.tcl).
source [file join $flow::root flow stages hold_rule.tcl]
flow::hold_after_fork $hold_fork_slack $hold_fork_ports [expr {$round == 1 ? $eco_hold_margin : -0.001}] {}

# The FIFO's gate, at the east end of its flatter fence, drove its three
# leaf buffers over a net 400 um long: 0.454 ns of slew at ss after the
# last round, over the ECO's 90% of the limit (run compact-1). From the
# second round on, a clock gate whose gated net reads over 0.40 ns at ss is
# sized up within its kind, or where it has its largest size, gets a
# clkbuf_16 behind it in the middle of its loads.
if {$round >= 2} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__s?dlclkp_)([124])$} $master -> family size]} {
      continue
    }
    set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/GCLK]
    if {$pin eq ""} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.40} {
      continue
    }
    if {$size < 4} {
      set larger $family[expr {2 * $size}]
      unset_dont_touch [$inst getName]
      replace_cell [$inst getName] $larger
      set_dont_touch [$inst getName]
      puts [format "clock: %s sized from %s to %s for %.3f ns of slew on its gated net" [$inst getName] \
        [string map {sky130_fd_sc_hd__ {}} $master] [string map {sky130_fd_sc_hd__ {}} $larger] $slew]
    } else {
      set loads {}
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
        }
      }
      lassign [flow::load_location $loads] x y
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads -location [list $x $y] \
        -buffer_name gated_clock_driver -net_name gated_clock_driver]
      if {$buffer eq ""} {
        flow::fail "no buffer could be put behind [$inst getName]"
      }
      set_dont_touch [get_full_name $buffer]
      puts [format "clock: a clkbuf_16 behind %s drives its %d loads from %.1f %.1f um, for %.3f ns of slew on its gated net" \
        [$inst getName] [llength $loads] $x $y $slew]
    }
  }
}

# A tree buffer that drives boundary clock drivers beside leaf buffers can
# keep a slow net where neither a larger size nor a buffer ahead of the
# boundary drivers keeps the pairs within 0.09 ns: clkbuf_9_7__f_clk read
# 0.540 ns of slew at ss after the last round (run compact-3). From the
# second round on, the leaf buffers of such a net get a clkbuf_16 of their
# own beside the tree buffer, driven from its input, so that the boundary
# drivers keep the net. Behind the tree buffer the leaves came 0.2 ns late
# and a spare flop there set the core-domain skew (run compact-4).
if {$round >= 2} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set leaves {}
    set boundary 0
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [get_pins -quiet [get_full_name [get_cells [$load getName]]]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {[regexp {_boundary[0-9]+_clock_driver$|_clock_delay[0-9]+$} [$load getName]]} {
        incr boundary
      } elseif {[string match clkbuf_leaf_* [$load getName]]} {
        lappend leaves $pin
      }
    }
    if {$worst <= 0.44 || $boundary == 0 || [llength $leaves] < 2} {
      continue
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $leaves \
      -location [flow::load_location $leaves] -buffer_name leaf_split -net_name leaf_split]
    if {$buffer eq ""} {
      flow::fail "no buffer could be put beside [$inst getName]"
    }
    set split [[ord::get_db_block] findInst [get_full_name $buffer]]
    set split_input [$split findITerm A]
    $split_input disconnect
    $split_input connect [$input getNet]
    set_dont_touch [get_full_name $buffer]
    puts [format "clock: %d leaf buffers of %s moved to %s beside it for %.3f ns of slew, %d boundary drivers keep the net" \
      [llength $leaves] [$inst getName] [get_full_name $buffer] $worst $boundary]
  }
}
