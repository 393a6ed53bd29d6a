# The first round tunes the boundary pairs on extracted wires as in release
# 1.0, but may also raise and insert buffers, and has the kit's clock delay
# buffers besides the clock buffers. The groups of three registers behind
# no gate hang one buffer below a leaf of the tree, and once extracted they
# came out 0.13 to 0.15 ns late at ss. No size of their own buffer and no
# buffer at the partition's pin brought them within 0.1 ns, and taking
# their buffer up a level made them 0.4 ns early. A delay buffer behind it
# fills that step (u_part1 from -0.128 to -0.073 ns at worst), and the
# stronger variants keep the registers' clock slew at that of the clock
# buffers.
set clock_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}

# Useful skew at the loader's rebase product. With the spare flops in the
# tree, the loader's beat gate hangs on a slow leaf in an SRAM gap, and its
# registers launch into the product adder 0.44 ns after the product
# registers' clock: the top's setup fell to +0.003 ns on partial_x_high[0]
# to product_x[14] (run spare-top-so-2). A clkbuf_2 ahead of the product
# gate delays that capture clock by about 0.15 ns at ss. On the routed
# database of that run it gave the path +0.18 ns, left the paths out of the
# product registers +0.36 ns and hold into them +0.05 ns at ff, ahead of
# this round's hold repair.
if {$round == 1} {
  set product_gate [$block findInst u_loader/u_product_gate.u_cell]
  if {$product_gate eq "NULL"} {
    flow::fail "u_loader/u_product_gate.u_cell is not in the design"
  }
  set product_box [$product_gate getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins u_loader/u_product_gate.u_cell/CLK] \
    -location [list [flow::um [$product_box xMin]] [flow::um [$product_box yMin]]] \
    -buffer_name product_clock_delay -net_name product_clock_delay
  puts "clock: clkbuf_2 ahead of u_loader/u_product_gate.u_cell"
}

if {$round == 1} {
  foreach {inst_name clock_pin} $clock_blocks {
    flow::tune_block_clock $inst_name $clock_pin $clock_cells 1 {}
  }
}

# The wires of the new cells moved the pairs by up to 0.15 ns once routed,
# so the second round sizes the cells that clock the boundary registers
# again, and the buffers that feed those alone, each within its own kind,
# on that round's extracted wires. The library's tuning cannot take this
# round, since it wants a clock buffer at the head of every group.
proc size_boundary_clock {inst_name clock_pin families} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach {register_pin offset} [flow::block_pairs $inst_name $clock_pin ss] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $register_pin]]]
    set driver [flow::net_driver [[$inst findITerm [get_property $register_pin lib_pin_name]] getNet]]
    while {$driver ne "" && [[[$driver getInst] getMaster] getName] in [concat {*}$families]} {
      set cell [$driver getInst]
      dict set drivers [$cell getName] $cell
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set driver [flow::net_driver [$input getNet]]
      if {$driver eq "" || [llength [[$driver getNet] getITerms]] != 2} {
        break
      }
    }
  }
  foreach name [dict keys $drivers] {
    unset_dont_touch $name
  }
  set cost [flow::block_clock_cost $inst_name $clock_pin]
  set changes {}
  for {set step 0} {$step < 10} {incr step} {
    set best ""
    foreach driver [dict values $drivers] {
      set original [[$driver getMaster] getName]
      foreach family $families {
        if {$original ni $family} {
          continue
        }
        foreach cell $family {
          if {$cell eq $original} {
            continue
          }
          replace_cell [$driver getName] $cell
          set trial [flow::block_clock_cost $inst_name $clock_pin]
          replace_cell [$driver getName] $original
          if {$trial < $cost - 0.001} {
            set best [list $driver $cell]
            set cost $trial
          }
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best driver cell
    replace_cell [$driver getName] $cell
    lappend changes "size [string map {sky130_fd_sc_hd__ {}} $cell] at [$driver getName]"
  }
  foreach name [dict keys $drivers] {
    set_dont_touch $name
  }
  foreach corner {ss ff} {
    lassign [flow::block_offset_range $inst_name $clock_pin $corner] low($corner) high($corner)
  }
  puts [format "clock: %s %s, pairs %+.3f to %+.3f ns at ss, %+.3f to %+.3f ns at ff" $inst_name \
    [expr {$changes eq "" ? "as routed" : [join $changes ", "]}] $low(ss) $high(ss) $low(ff) $high(ff)]
}

# A raise in the first round can hang a boundary driver on a long new
# wire, which extracted far slower than its estimate: u_part1's pairs went
# from -0.038 to -0.285 ns at ss once routed, with the driver's input at
# 0.457 ns of slew, and no size won them back. A block whose pairs miss
# 0.09 ns on the second round's wires is therefore tuned again, insertions
# and raises included, and sized on the third round's.
proc boundary_pairs_miss {inst_name clock_pin} {
  foreach corner {ss ff} {
    lassign [flow::block_offset_range $inst_name $clock_pin $corner] low high
    if {$low < -0.09 || $high > 0.09} {
      return 1
    }
  }
  return 0
}

set families [list [lrange $clock_cells 0 4] [lrange $clock_cells 5 end] \
  {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}]
if {$round == 2} {
  set ::retuned_blocks {}
  foreach {inst_name clock_pin} $clock_blocks {
    if {[boundary_pairs_miss $inst_name $clock_pin]} {
      flow::tune_block_clock $inst_name $clock_pin $clock_cells 1 {}
      lappend ::retuned_blocks $inst_name
    } else {
      size_boundary_clock $inst_name $clock_pin $families
    }
  }
}
# With the leaves of the power-recovery tree, routing the second round's
# changes moved the pairs of blocks that had met 0.09 ns by up to 0.1 ns
# (u_part2 from -0.022 to -0.114 ns at ss, run lp-top-try-3). From the third
# round on, every block whose pairs miss 0.09 ns is sized again.
if {$round >= 3} {
  foreach {inst_name clock_pin} $clock_blocks {
    if {$inst_name in $::retuned_blocks || [boundary_pairs_miss $inst_name $clock_pin]} {
      size_boundary_clock $inst_name $clock_pin $families
    }
  }
}

# The tuning's raises hang boundary drivers of several blocks on one trunk
# net: clknet_5_6__f_clk carried those of u_part1 and u_part2 beside a leaf
# buffer, behind a clkbuf_8, and read 0.461 ns of slew once routed (run
# top-rev-5). Its whole subtree came late, u_regs' gated counters and an
# SRAM's capture flops among it, and the flat core-domain skew rose to
# 0.810 ns. From the second round on, the driver of such a net is sized up
# within the clock buffers, and the blocks' boundary drivers are sized
# again where the pairs then miss 0.09 ns. The move is taken back where
# they still miss.
proc clock_cell_masters {families} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [concat {*}$families]} {
      dict set masters [$inst getName] $master
    }
  }
  return $masters
}

proc any_pairs_miss {clock_blocks} {
  foreach {inst_name clock_pin} $clock_blocks {
    if {[boundary_pairs_miss $inst_name $clock_pin]} {
      return 1
    }
  }
  return 0
}

proc size_slow_clock_nets {clock_blocks cells families limit} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cells} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/A]
    if {$pin eq ""} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    set driver [flow::net_driver [$input getNet]]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] in $cells} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set buffers [lrange $cells 0 4]
  foreach name [dict keys $drivers] {
    set inst [dict get $drivers $name]
    set original [[$inst getMaster] getName]
    set index [lsearch $buffers $original]
    if {$index < 0 || $index == [llength $buffers] - 1} {
      puts "clock: $name ($original) drives a slow clock net and has no larger clock buffer"
      continue
    }
    set saved [clock_cell_masters $families]
    unset_dont_touch $name
    set larger [lindex $buffers [expr {$index + 1}]]
    replace_cell $name $larger
    set_dont_touch $name
    if {[any_pairs_miss $clock_blocks]} {
      foreach {inst_name clock_pin} $clock_blocks {
        if {[boundary_pairs_miss $inst_name $clock_pin]} {
          size_boundary_clock $inst_name $clock_pin $families
        }
      }
    }
    if {[any_pairs_miss $clock_blocks]} {
      dict for {cell master} $saved {
        if {[[[$block findInst $cell] getMaster] getName] ne $master} {
          unset_dont_touch $cell
          replace_cell $cell $master
          set_dont_touch $cell
        }
      }
      puts "clock: $name kept at [string map {sky130_fd_sc_hd__ {}} $original], the pairs miss 0.09 ns with a larger size"
    } else {
      puts "clock: $name sized to [string map {sky130_fd_sc_hd__ {}} $larger] for the slew of its net"
    }
  }
}

if {$round >= 2} {
  size_slow_clock_nets $clock_blocks $clock_cells $families 0.44
}

# Neither a larger trunk driver nor larger clock gates (run top-rev-7,
# skew 0.818 ns) brought that subtree in. In the second round the boundary
# drivers that hang on such a slow net are moved behind a buffer of their
# own, so that the net keeps its tree buffers alone. The blocks whose pairs
# then miss 0.09 ns are tuned again, and sized in the third round. The
# buffer is taken out again where a pair still misses.
proc split_slow_clock_nets {clock_blocks cells families limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cells} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/A]
    if {$pin ne "" && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
      dict set nets [[$input getNet] getName] [$input getNet]
    }
  }
  set split 0
  dict for {net_name net} $nets {
    set moved {}
    set kept 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[regexp {_boundary[0-9]+_clock_driver$|_clock_delay[0-9]+$} $name]} {
        lappend moved [get_pins $name/[[$iterm getMTerm] getName]]
      } else {
        incr kept
      }
    }
    if {[llength $moved] == 0 || $kept == 0} {
      continue
    }
    set saved [clock_cell_masters $families]
    foreach pin $moved {
      unset_dont_touch [get_full_name [get_cells -of_objects $pin]]
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $moved \
      -location [flow::load_location $moved] -buffer_name clock_trunk_split$split -net_name clock_trunk_split$split]
    if {$buffer eq ""} {
      flow::fail "no buffer could be put ahead of the boundary drivers on $net_name"
    }
    foreach pin $moved {
      set_dont_touch [get_full_name [get_cells -of_objects $pin]]
    }
    foreach {inst_name clock_pin} $clock_blocks {
      if {[boundary_pairs_miss $inst_name $clock_pin]} {
        flow::tune_block_clock $inst_name $clock_pin $cells 1 {}
        if {$inst_name ni $::retuned_blocks} {
          lappend ::retuned_blocks $inst_name
        }
      }
    }
    if {[any_pairs_miss $clock_blocks]} {
      foreach pin $moved {
        unset_dont_touch [get_full_name [get_cells -of_objects $pin]]
      }
      remove_buffers $buffer
      dict for {cell master} $saved {
        set inst [$block findInst $cell]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
          unset_dont_touch $cell
          replace_cell $cell $master
          set_dont_touch $cell
        }
      }
      puts "clock: $net_name keeps its [llength $moved] boundary drivers, a pair misses 0.09 ns behind a buffer"
    } else {
      set_dont_touch clock_trunk_split$split
      puts "clock: [llength $moved] boundary drivers of $net_name moved behind clock_trunk_split$split"
      incr split
    }
  }
}

if {$round == 2} {
  split_slow_clock_nets $clock_blocks $clock_cells $families 0.44
}

# repairs as in release 1.0
if {$round == 1} {
  repair_design -slew_margin $eco_slew_margin {*}$::router_args(repair_design)
  repair_timing -hold -hold_margin $eco_hold_margin
} else {
  repair_design -slew_margin 10 {*}$::router_args(repair_design)
  repair_timing -hold -hold_margin -0.001
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$::router_args(repair_setup)

# and2_0 keeps a site from its neighbours, as in the grade partition: its
# NPC layer stops 0.16 um short of one side over part of the cell, and a
# neighbour whose NPC reaches their common edge leaves a notch that breaks
# the 0.27 um NPC spacing (one such pair, beside a slew buffer, in the
# routed top with spare cells).
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
