# A hardened block's clock pin is driven early by the insertion delay that
# its timing view gives, so that its registers are clocked with the
# registers of this level that face them across its boundary.

# value of a pin's rising table of one timing type, interpolated at a slew
proc flow::liberty_value {file pin_name timing_type slew} {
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

# the timing view of a block at a corner, from the block's extra libraries
proc flow::block_liberty {master_name corner} {
  foreach lib $::extra_libs($corner) {
    set channel [open [flow::path $lib]]
    set text [read $channel]
    close $channel
    if {[regexp "cell\\s*\\(\\s*\"?$master_name\"?\\s*\\)" $text]} {
      return [flow::path $lib]
    }
  }
  flow::fail "no timing view of $master_name at $corner"
}

# Clock arrival at the block's registers less the mean arrival at the
# registers of this level on its nets. Late edges are compared at the slow
# corner and early ones at the fast corner, the view giving the late and
# early insertion as max_ and min_clock_tree_path.
proc flow::block_offset {inst_name clock_pin corner} {
  set edge [dict get {ss max tt max ff min} $corner]
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set pin [get_pins $inst_name/$clock_pin]
  set liberty [flow::block_liberty [[$inst getMaster] getName] $corner]
  set insertion [flow::liberty_value $liberty $clock_pin ${edge}_clock_tree_path \
    [get_property $pin slew_${edge}_rise]]
  set inside [expr {[get_property $pin arrival_${edge}_rise] + $insertion}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [[$other_inst getMaster] isSequential] && [[$other getMTerm] getName] in {D Q}} {
        set sum [expr {$sum + [get_property [get_pins [$other_inst getName]/CLK] arrival_${edge}_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    flow::fail "$inst_name has no registers of this level on its nets"
  }
  return [expr {$inside - $sum / $count}]
}

proc flow::report_block_offsets {stage corner} {
  set file [flow::report_file $stage.offsets.rpt.$corner]
  set channel [open $file w]
  foreach {inst_name clock_pin} $::clock_blocks {
    set offset [flow::block_offset $inst_name $clock_pin $corner]
    puts $channel [format "%-10s %+.3f" $inst_name $offset]
    puts [format "flow: %s %s clock of %s against its boundary registers %+.3f ns" $stage $corner $inst_name $offset]
  }
  close $channel
}

proc flow::block_clock_cost {inst_name clock_pin} {
  return [expr {max(abs([flow::block_offset $inst_name $clock_pin ss]), abs([flow::block_offset $inst_name $clock_pin ff]))}]
}

# The clock buffer that drives a block's clock pin alone, or ""
proc flow::block_clock_driver {inst_name clock_pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set driver ""
  foreach iterm [[[$inst findITerm $clock_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm getInst] ne $inst} {
      return ""
    }
  }
  if {$driver eq "" || ![string match *__clkbuf_* [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

# Brings a block's clock closer to its boundary registers at both corners,
# one change at a time while that helps: the buffer that drives the clock
# pin alone is sized, and with insert, clock buffers go ahead of the pin.
# Each candidate is tried and taken back; refresh updates the parasitics.
proc flow::tune_block_clock {inst_name clock_pin cells insert refresh} {
  set block [ord::get_db_block]
  set pin_box [[[$block findInst $inst_name] findITerm $clock_pin] getBBox]
  set location [list [flow::um [$pin_box xMin]] [expr {[flow::um [$pin_box yMax]] + 8.0}]]
  set load [get_pins $inst_name/$clock_pin]
  set cost [flow::block_clock_cost $inst_name $clock_pin]
  set changes {}
  for {set step 0} {$step < 4} {incr step} {
    set best ""
    set driver [flow::block_clock_driver $inst_name $clock_pin]
    foreach cell $cells {
      if {$driver ne "" && [[$driver getMaster] getName] ne $cell} {
        set original [[$driver getMaster] getName]
        replace_cell [$driver getName] $cell
        eval $refresh
        set trial [flow::block_clock_cost $inst_name $clock_pin]
        replace_cell [$driver getName] $original
        if {$trial < $cost} {
          set best [list size $cell]
          set cost $trial
        }
      }
      if {$insert} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load -location $location \
          -buffer_name ${inst_name}_clock_delay -net_name ${inst_name}_clock]
        if {$buffer eq ""} {
          flow::fail "no clock buffer could be put ahead of $inst_name/$clock_pin"
        }
        eval $refresh
        set trial [flow::block_clock_cost $inst_name $clock_pin]
        remove_buffers $buffer
        if {$trial < $cost} {
          set best [list insert $cell]
          set cost $trial
        }
      }
    }
    eval $refresh
    if {$best eq ""} {
      break
    }
    lassign $best action cell
    if {$action eq "size"} {
      replace_cell [$driver getName] $cell
    } else {
      insert_buffer -buffer_cell $cell -load_pins $load -location $location \
        -buffer_name ${inst_name}_clock_delay -net_name ${inst_name}_clock
    }
    eval $refresh
    lappend changes "$action [string map {sky130_fd_sc_hd__ {}} $cell]"
  }
  puts [format "clock: %s %s, offset %+.3f ns at ss, %+.3f ns at ff" $inst_name \
    [expr {$changes eq "" ? "as built" : [join $changes ", "]}] \
    [flow::block_offset $inst_name $clock_pin ss] [flow::block_offset $inst_name $clock_pin ff]]
}
