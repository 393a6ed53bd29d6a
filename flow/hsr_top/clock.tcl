# One tree for each clock. The partitions' timing views give the clock tree
# delay inside them, which the tree allows for, so that it reaches each
# partition's clk pin early by about that delay.
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew 0.15

# a pin's rising table of one timing type, interpolated at a slew
proc liberty_table_value {file pin_name timing_type slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $text range]} {
    flow::fail "$file has no pin $pin_name"
  }
  set at [string first "timing_type : $timing_type" $text [lindex $range 0]]
  set body [string range $text $at [expr {$at + 600}]]
  if {$at < 0 || ![regexp {cell_rise\s*\(\s*(\w+)\s*\)[^"]*"([^"]*)"} $body -> template values]} {
    flow::fail "$file has no $timing_type on $pin_name"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp {index_1\s*\(\s*"([^"]*)"} [string range $text $at [expr {$at + 400}]] -> index]} {
    flow::fail "$file has no template $template"
  }
  set index [split [string map {" " ""} $index] ,]
  set last [expr {[llength $index] - 1}]
  for {set k 1} {$k < $last && $slew > [lindex $index $k]} {incr k} {}
  set x0 [lindex $index [expr {$k - 1}]]
  set x1 [lindex $index $k]
  set y0 [lindex $values [expr {$k - 1}]]
  set y1 [lindex $values $k]
  return [expr {$y0 + ($y1 - $y0) * (min(max($slew, $x0), $x1) - $x0) / ($x1 - $x0)}]
}

# The partition's registers are clocked at its clk pin plus its insertion,
# the top's boundary registers at their own clock pins. Late edges are
# compared at ss and early ones at ff.
proc boundary_offset {index corner} {
  set edge [dict get {ss max ff min} $corner]
  set block [ord::get_db_block]
  set part [$block findInst u_part$index]
  set pin [get_pins u_part$index/clk]
  set insertion [liberty_table_value $::partition_lib($corner) clk ${edge}_clock_tree_path \
    [get_property $pin slew_${edge}_rise]]
  set partition [expr {[get_property $pin arrival_${edge}_rise] + $insertion}]
  set sum 0.0
  set count 0
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $part && [[$inst getMaster] isSequential] && [[$other getMTerm] getName] in {D Q}} {
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_${edge}_rise]}]
        incr count
      }
    }
  }
  return [expr {$partition - $sum / $count}]
}

proc boundary_cost {index} {
  return [expr {max(abs([boundary_offset $index ss]), abs([boundary_offset $index ff]))}]
}

set block [ord::get_db_block]
set partition_lib(ss) [lindex $extra_libs(ss) 0]
set partition_lib(ff) [lindex $extra_libs(ff) 0]
estimate_parasitics -placement

# The tree takes the partitions' insertion at its late end and so clocks
# them too early. Clock buffers ahead of a partition's clk pin delay it, one
# at a time while that brings the boundary pairs closer at both corners.
# Each candidate is tried and taken out again.
set delay_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
for {set index 0} {$index < 4} {incr index} {
  set pin_box [[[$block findInst u_part$index] findITerm clk] getBBox]
  set location [list [flow::um [$pin_box xMin]] [expr {[flow::um [$pin_box yMax]] + 8.0}]]
  set cost [boundary_cost $index]
  set added {}
  for {set stage 0} {$stage < 3} {incr stage} {
    set best_cell ""
    foreach cell $delay_cells {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins u_part$index/clk] \
        -location $location -buffer_name part${index}_clock_delay -net_name part${index}_clock]
      estimate_parasitics -placement
      set trial [boundary_cost $index]
      remove_buffers $buffer
      estimate_parasitics -placement
      if {$trial < $cost} {
        set best_cell $cell
        set cost $trial
      }
    }
    if {$best_cell eq ""} {
      break
    }
    insert_buffer -buffer_cell $best_cell -load_pins [get_pins u_part$index/clk] \
      -location $location -buffer_name part${index}_clock_delay -net_name part${index}_clock
    estimate_parasitics -placement
    lappend added [string map {sky130_fd_sc_hd__ {}} $best_cell]
  }
  puts [format "clock: u_part%d behind %s, offset %+.3f ns at ss, %+.3f ns at ff" $index \
    [expr {$added eq "" ? "no buffer" : [join $added ", "]}] [boundary_offset $index ss] [boundary_offset $index ff]]
}
