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

# Clock arrival at the register behind each port of a block, less the
# insertion that its model gives, from the table beside its timing view
proc flow::block_pin_deviations {master_name corner} {
  variable pin_deviations
  if {[info exists pin_deviations($master_name,$corner)]} {
    return $pin_deviations($master_name,$corner)
  }
  set file [file rootname [flow::block_liberty $master_name $corner]].pins.tsv
  if {![file exists $file]} {
    flow::fail "no table of port register clocks $file for $master_name at $corner"
  }
  set channel [open $file]
  set table [dict create]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      flow::fail "$file: unparsed line $line"
    }
    dict set table {*}$line
  }
  close $channel
  set pin_deviations($master_name,$corner) $table
  return $table
}

# Boundary pairs of a block: each register of this level that feeds a port
# of the block or is fed by one, with the clock offset of the block's
# register behind that port against it. Late edges are compared at the slow
# corner and early ones at the fast corner, the view giving the late and
# early insertion as max_ and min_clock_tree_path. The result is a list of
# the registers' clock pins and the offsets.
proc flow::block_pairs {inst_name clock_pin corner} {
  set edge [dict get {ss max tt max ff min} $corner]
  set inst [[ord::get_db_block] findInst $inst_name]
  set master_name [[$inst getMaster] getName]
  set pin [get_pins $inst_name/$clock_pin]
  set insertion [flow::liberty_value [flow::block_liberty $master_name $corner] $clock_pin \
    ${edge}_clock_tree_path [get_property $pin slew_${edge}_rise]]
  set inside [expr {[get_property $pin arrival_${edge}_rise] + $insertion}]
  set deviations [flow::block_pin_deviations $master_name $corner]
  set pairs {}
  dict for {port deviation} $deviations {
    set port_pin [get_pins -quiet $inst_name/$port]
    if {[llength $port_pin] != 1} {
      continue
    }
    if {[get_property $port_pin direction] eq "input"} {
      set ends [get_fanin -to $port_pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $port_pin -endpoints_only -flat]
    }
    foreach end $ends {
      foreach register_pin [flow::register_clock_pins $end] {
        lappend pairs $register_pin [expr {$inside + $deviation - [get_property $register_pin arrival_${edge}_rise]}]
      }
    }
  }
  if {[llength $pairs] == 0} {
    flow::fail "$inst_name has no registers of this level on its ports"
  }
  return $pairs
}

# clock pin of the standard cell register that a timing start or end
# belongs to, or none for ports, macros and blocks
proc flow::register_clock_pins {pin} {
  if {[get_property $pin is_port]} {
    return {}
  }
  set cell [get_cells -of_objects $pin]
  if {![string match sky130_fd_sc_hd__* [get_property $cell ref_name]]} {
    return {}
  }
  set found {}
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      lappend found $candidate
    }
  }
  return $found
}

proc flow::block_offset_range {inst_name clock_pin corner} {
  set low 1e9
  set high -1e9
  foreach {register_pin offset} [flow::block_pairs $inst_name $clock_pin $corner] {
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  return [list $low $high]
}

proc flow::report_block_offsets {stage corner} {
  set file [flow::report_file $stage.offsets.rpt.$corner]
  set channel [open $file w]
  foreach {inst_name clock_pin} $::clock_blocks {
    lassign [flow::block_offset_range $inst_name $clock_pin $corner] low high
    puts $channel [format "%-10s %+.3f %+.3f" $inst_name $low $high]
    puts [format "flow: %s %s boundary pairs of %s from %+.3f to %+.3f ns" $stage $corner $inst_name $low $high]
  }
  close $channel
}

# Parasitics of each corner for the clock tuning: the router's estimates
# are made corner by corner when a hook gives them the corner's extraction
# rules, and read back together.
proc flow::estimate_corners {} {
  variable estimate_corner
  foreach corner $::corners {
    set estimate_corner $corner
    flow::hook estimate 0
    estimate_parasitics -placement -spef_file [flow::results estimate.spef]
    set spef($corner) [flow::results estimate_$corner.spef]
    file rename -force $spef($corner) [flow::results estimate.$corner.spef]
  }
  set estimate_corner ss
  flow::hook estimate 0
  foreach corner $::corners {
    read_spef -corner $corner [flow::results estimate.$corner.spef]
  }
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

# Worst pair offset of a block at either corner. A fiftieth of the mean
# offset is added, so that a change that draws the other groups in counts
# even where the worst stays. Every ns by which a boundary register's clock
# slew at the slow corner exceeds clock_slew_limit costs as much as a ns of
# offset, so that no size or buffer is taken that leaves a weak leaf.
proc flow::block_clock_cost {inst_name clock_pin} {
  set worst 0.0
  set sum 0.0
  set count 0
  set excess 0.0
  foreach corner {ss ff} {
    set seen [dict create]
    foreach {register_pin offset} [flow::block_pairs $inst_name $clock_pin $corner] {
      set worst [expr {max($worst, abs($offset))}]
      set sum [expr {$sum + abs($offset)}]
      incr count
      if {$corner eq "ss" && ![dict exists $seen $register_pin]} {
        dict set seen $register_pin 1
        set slew [expr {max([get_property $register_pin slew_max_rise], [get_property $register_pin slew_max_fall])}]
        set excess [expr {$excess + max(0.0, $slew - $::clock_slew_limit)}]
      }
    }
  }
  return [expr {$worst + 0.02 * $sum / $count + $excess}]
}

# worst clock slew of the boundary registers of a block
proc flow::block_clock_slew {inst_name clock_pin} {
  set worst 0.0
  foreach {register_pin offset} [flow::block_pairs $inst_name $clock_pin ss] {
    set worst [expr {max($worst, [get_property $register_pin slew_max_rise], [get_property $register_pin slew_max_fall])}]
  }
  return $worst
}

proc flow::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A clock buffer that drives the given pins alone. Where their buffer drives
# other pins too, a copy of it is put beside it on the same input net and
# takes the given pins over.
proc flow::own_clock_driver {name iterms} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach iterm $iterms {
    dict incr counts [$iterm getNet]
  }
  set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  # A tuning round may have left a clock delay buffer there, which is taken
  # as a clock buffer too (the grade top's second round met one once the
  # spare flops joined the tree).
  set driver [flow::net_driver $net]
  if {$driver eq "" || ![regexp {__clk(buf|dlybuf4s[0-9]+)_} [[[$driver getInst] getMaster] getName]]} {
    flow::fail "the clock of $name is not driven by a clock buffer"
  }
  set buffer [$driver getInst]
  set others 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [lsearch -exact $iterms $iterm] < 0 && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      incr others
    }
  }
  if {[dict size $counts] == 1 && $others == 0} {
    return $buffer
  }
  set input_net [[$buffer findITerm A] getNet]
  set copy [odb::dbInst_create $block [$buffer getMaster] ${name}_clock_driver]
  set copy_net [odb::dbNet_create $block ${name}_clock]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm X] connect $copy_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy_net
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $copy setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $copy setPlacementStatus PLACED
  foreach iterm [$copy getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm connect [$block findNet $::power_net]
    } elseif {[[$iterm getMTerm] getSigType] eq "GROUND"} {
      $iterm connect [$block findNet $::ground_net]
    }
  }
  return $copy
}

# The registers of this level in a block's pairs, in groups by the clock
# gate that they sit behind; registers behind no gate form one group.
# Each group's clock is handed to a buffer of its own, ahead of the gate or
# of the registers, whose size the tuning then sets.
proc flow::block_clock_drivers {inst_name clock_pin} {
  set block [ord::get_db_block]
  set groups [dict create]
  set flow::block_gates($inst_name) [dict create]
  foreach {register_pin offset} [flow::block_pairs $inst_name $clock_pin ss] {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $register_pin]]] findITerm [get_property $register_pin lib_pin_name]]
    set gate ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [flow::net_driver $net]
      if {$driver eq ""} {
        break
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {[string match *dlclkp* $cell]} {
        set gate [$driver getInst]
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$gate ne ""} {
      dict set groups [$gate getName] [$gate findITerm CLK]
      dict set flow::block_gates($inst_name) [$gate getName] $gate
    } else {
      dict lappend groups "" $iterm
    }
  }
  set drivers {}
  set index 0
  dict for {gate iterms} $groups {
    set clusters [list [lsort -unique $iterms]]
    if {$gate eq ""} {
      set clusters [flow::location_clusters [lindex $clusters 0] $::clock_group_reach]
    }
    foreach cluster $clusters {
      lappend drivers [flow::own_clock_driver ${inst_name}_boundary$index $cluster]
      incr index
    }
  }
  return $drivers
}

# Registers in clusters by location: each is within reach (um, along x
# plus along y) of another in its cluster. The registers behind no gate sit
# at both ends of a partition's north edge, some 370 um apart, and a single
# buffer between them left its clock pins over the slew limit.
proc flow::location_clusters {iterms reach} {
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [flow::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set clusters {}
  while {[llength $points] > 0} {
    set cluster [list [lindex $points 0]]
    set points [lrange $points 1 end]
    for {set k 0} {$k < [llength $cluster]} {incr k} {
      lassign [lindex $cluster $k] -> x y
      set rest {}
      foreach point $points {
        lassign $point -> px py
        if {abs($px - $x) + abs($py - $y) <= $reach} {
          lappend cluster $point
        } else {
          lappend rest $point
        }
      }
      set points $rest
    }
    lappend clusters [lmap point $cluster {lindex $point 0}]
  }
  return $clusters
}

# The clock buffer that drives the net at a buffer's input, where the
# buffer can take its input one level up the tree from there, or ""
proc flow::clock_parent {driver} {
  set net [[$driver findITerm A] getNet]
  set parent [flow::net_driver $net]
  if {$parent eq "" || ![string match *__clkbuf_* [[[$parent getInst] getMaster] getName]]} {
    return ""
  }
  return [$parent getInst]
}

proc flow::output_loads {driver} {
  set loads {}
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc flow::load_location {loads} {
  set x 0.0
  set y 0.0
  set block [ord::get_db_block]
  foreach pin $loads {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set x [expr {$x + [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$y + [flow::um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Brings the boundary registers of a block and the registers behind its
# ports within the least offset at both corners, one change at a time while
# that helps. Each boundary group's own clock buffer can be sized, take its
# input one level up the tree, or get a buffer behind it, and its clock
# gate, if any, can be sized. The buffer that
# drives the block's clock pin alone can be sized, and with insert, clock
# buffers go ahead of the pin, or with insert "pin" there alone. Each
# candidate is tried and taken back.
# refresh updates the parasitics after a change of the wires.
proc flow::tune_block_clock {inst_name clock_pin cells insert refresh} {
  set block [ord::get_db_block]
  set pin_box [[[$block findInst $inst_name] findITerm $clock_pin] getBBox]
  set location [list [flow::um [$pin_box xMin]] [expr {[flow::um [$pin_box yMax]] + 8.0}]]
  set load [get_pins $inst_name/$clock_pin]
  set drivers [flow::block_clock_drivers $inst_name $clock_pin]
  foreach driver [concat $drivers [flow::block_clock_driver $inst_name $clock_pin]] {
    unset_dont_touch [$driver getName]
  }
  eval $refresh
  set cost [flow::block_clock_cost $inst_name $clock_pin]
  set changes {}
  set added 0
  for {set step 0} {$step < 10} {incr step} {
    set best ""
    set candidates $drivers
    set pin_driver [flow::block_clock_driver $inst_name $clock_pin]
    if {$pin_driver ne ""} {
      lappend candidates $pin_driver
    }
    lappend candidates {*}[dict values $flow::block_gates($inst_name)]
    foreach driver $candidates {
      set original [[$driver getMaster] getName]
      set sizes $cells
      if {[regexp {^(.*dlclkp)_[0-9]+$} $original -> family]} {
        set sizes [list ${family}_1 ${family}_2 ${family}_4]
      }
      foreach cell $sizes {
        if {$cell eq $original} {
          continue
        }
        if {[catch {replace_cell [$driver getName] $cell}]} {
          break
        }
        set trial [flow::block_clock_cost $inst_name $clock_pin]
        replace_cell [$driver getName] $original
        if {$trial < $cost - 0.001} {
          set best [list size $cell $driver]
          set cost $trial
        }
      }
    }
    if {$insert eq "pin"} {
      # a buffer ahead of the clock pin alone, next to it
      foreach cell $cells {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load -location $location \
          -buffer_name ${inst_name}_clock_delay$added -net_name ${inst_name}_clock$added]
        if {$buffer eq ""} {
          flow::fail "no clock buffer could be put ahead of $inst_name/$clock_pin"
        }
        eval $refresh
        set trial [flow::block_clock_cost $inst_name $clock_pin]
        remove_buffers $buffer
        if {$trial < $cost - 0.001} {
          set best [list insert $cell "" $load $location]
          set cost $trial
        }
      }
      eval $refresh
    } elseif {$insert} {
      foreach driver $drivers {
        set parent [flow::clock_parent $driver]
        if {$parent ne ""} {
          set input [$driver findITerm A]
          set net [$input getNet]
          $input disconnect
          $input connect [[$parent findITerm A] getNet]
          eval $refresh
          set trial [flow::block_clock_cost $inst_name $clock_pin]
          $input disconnect
          $input connect $net
          if {$trial < $cost - 0.001} {
            set best [list raise "" $driver]
            set cost $trial
          }
        }
      }
      set targets [list $load ""]
      foreach driver $drivers {
        lappend targets [flow::output_loads $driver] $driver
      }
      # a buffer behind a group's own buffer, with or without raising that
      foreach {loads driver} $targets {
        set at [expr {$driver eq "" ? $location : [flow::load_location $loads]}]
        set parent [expr {$driver eq "" ? "" : [flow::clock_parent $driver]}]
        foreach raise [expr {$parent eq "" ? {0} : {0 1}}] {
          foreach cell $cells {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $at \
              -buffer_name ${inst_name}_clock_delay$added -net_name ${inst_name}_clock$added]
            if {$buffer eq ""} {
              flow::fail "no clock buffer could be put ahead of [get_full_name [lindex $loads 0]]"
            }
            if {$raise} {
              set input [$driver findITerm A]
              set net [$input getNet]
              $input disconnect
              $input connect [[$parent findITerm A] getNet]
            }
            eval $refresh
            set trial [flow::block_clock_cost $inst_name $clock_pin]
            if {$raise} {
              $input disconnect
              $input connect $net
            }
            remove_buffers $buffer
            if {$trial < $cost - 0.001} {
              set best [list [expr {$raise ? "raise_insert" : "insert"}] $cell $driver $loads $at]
              set cost $trial
            }
          }
        }
      }
      eval $refresh
    }
    if {$best eq ""} {
      break
    }
    lassign $best action cell driver loads at
    if {$action eq "size"} {
      replace_cell [$driver getName] $cell
      lappend changes "size [string map {sky130_fd_sc_hd__ {}} $cell] at [$driver getName]"
    } elseif {$action eq "raise"} {
      set input [$driver findITerm A]
      set parent [flow::clock_parent $driver]
      $input disconnect
      $input connect [[$parent findITerm A] getNet]
      lappend changes "raise [$driver getName]"
    } else {
      if {$action eq "raise_insert"} {
        set input [$driver findITerm A]
        set parent [flow::clock_parent $driver]
        $input disconnect
        $input connect [[$parent findITerm A] getNet]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $at \
        -buffer_name ${inst_name}_clock_delay$added -net_name ${inst_name}_clock$added]
      set first [lindex $loads 0]
      set iterm [[$block findInst [get_full_name [get_cells -of_objects $first]]] findITerm [get_property $first lib_pin_name]]
      set buffer [[flow::net_driver [$iterm getNet]] getInst]
      incr added
      if {$driver ne ""} {
        set drivers [lreplace $drivers [lsearch -exact $drivers $driver] [lsearch -exact $drivers $driver] $buffer]
      }
      lappend changes "[string map {_ " and "} $action] [string map {sky130_fd_sc_hd__ {}} $cell][expr {$driver eq "" ? "" : " behind [$driver getName]"}]"
    }
    eval $refresh
  }
  # later repairs keep the tuned buffers
  foreach driver [concat $drivers [flow::block_clock_driver $inst_name $clock_pin]] {
    set_dont_touch [$driver getName]
  }
  foreach corner {ss ff} {
    lassign [flow::block_offset_range $inst_name $clock_pin $corner] low($corner) high($corner)
  }
  puts [format "clock: %s %s, pairs %+.3f to %+.3f ns at ss, %+.3f to %+.3f ns at ff, clock slew up to %.3f ns at ss" \
    $inst_name [expr {$changes eq "" ? "as built" : [join $changes ", "]}] $low(ss) $high(ss) $low(ff) $high(ff) \
    [flow::block_clock_slew $inst_name $clock_pin]]
}
