source [file join [file dirname [info script]] flat_load.tcl]

proc limit_ns {name} {
  set value [flat_setting $name]
  if {![string is double -strict $value] || $value <= 0} {
    flat_error "$name is $value, not a positive number of ns"
  }
  return $value
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) >= 1e29} {
    flat_error "no clock arrives at [get_full_name $pin]"
  }
  return $value
}

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

set max_insertion [limit_ns FLAT_MAX_INSERTION_NS]
set max_skew [limit_ns FLAT_MAX_SKEW_NS]
set max_offset [limit_ns FLAT_MAX_OFFSET_NS]

# Late arrivals are compared at ss and early ones at ff, as setup and hold
# see them at those corners.
set side [dict get {ss max ff min} $corner]
set report [open $out_dir/clocks.rpt w]
proc note {line} {
  puts $::report $line
  puts "clocks: $line"
}
set failed 0
proc verdict {passed line} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  puts $::report "$word $line"
  puts "$word $line"
  if {!$passed} {
    set ::failed 1
  }
}

# sinks of the core clock, partitions included
# The SRAMs are no register sinks of the tree and are left out.
set arrivals [dict create]
foreach pin [all_registers -fall_clock clk -edge_triggered -clock_pins] {
  if {[string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} {
    flat_error "[get_full_name $pin] takes the falling edge of clk, which this check does not measure"
  }
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set arrivals [get_full_name $pin] [arrival $pin $side]
  }
}
if {[dict size $arrivals] == 0} {
  flat_error "no register is clocked by clk"
}
set ranked [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest
note [format "%d register clock pins of clk, %s arrivals at %s" [dict size $arrivals] \
  [dict get {max late min early} $side] $corner]
note [format "earliest %.3f ns at %s" $earliest $earliest_pin]
note [format "latest %.3f ns at %s" $latest $latest_pin]

# insertion delay, judged at ss
if {$corner eq "ss"} {
  verdict [expr {$latest <= $max_insertion}] \
    [format "clock insertion delay at ss %.3f ns, limit %.3f ns" $latest $max_insertion]
}

# Skew is taken as the spread of arrivals over every register of the
# domain. It bounds the skew of every launching and capturing pair, timed
# or not, and does not hang on which paths the constraints enable.
verdict [expr {$latest - $earliest <= $max_skew}] \
  [format "core-domain skew at %s %.3f ns, limit %.3f ns" $corner [expr {$latest - $earliest}] $max_skew]

# arrival at the first cell behind each partition's clk pin, against the
# partition's registers
foreach instance $partitions {
  set entry ""
  foreach load [get_fanout -from [get_pins $instance/clk] -pin_levels 1 -flat] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
      set entry $load
    }
  }
  if {$entry eq ""} {
    flat_error "the clk pin of $instance drives no cell"
  }
  set sum 0.0
  set count 0
  dict for {pin time} $arrivals {
    if {[string match $instance/* $pin]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  note [format "%s clock entry %.3f ns at %s, mean of its %d registers %.3f ns" $instance \
    [arrival $entry $side] [get_full_name $entry] $count [expr {$sum / $count}]]
}

# Boundary pairs: each top register of part_bcast, part_drain and part_reset
# with the partition pin register that it feeds or is fed by. Antenna
# diodes also end a fanout, and are no partners.
set pairs [dict create]
foreach cell $top_cells {
  set name [get_full_name $cell]
  if {[regexp {(?:^|/)part_bcast\[([0-3])\]\.} $name -> index]} {
    set kind bcast
  } elseif {[regexp {(?:^|/)part_drain\[([0-3])\]\.} $name -> index]} {
    set kind drain
  } elseif {[regexp {(?:^|/)part_reset(?:_n)?\[([0-3])\]} $name -> index]} {
    set kind reset
  } else {
    continue
  }
  set top_clock [register_clock_pin $cell]
  if {$top_clock eq ""} {
    continue
  }
  set instance u_part$index
  set partners {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[string match $instance/* [get_full_name $end]]} {
          lappend partners [register_clock_pin [get_cells -of_objects $end]]
        }
      }
    } elseif {![get_property $pin is_register_clock]} {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[string match $instance/* [get_full_name $start]]} {
          lappend partners [register_clock_pin [get_cells -of_objects $start]]
        }
      }
    }
  }
  foreach partner $partners {
    if {$partner eq ""} {
      continue
    }
    set offset [expr {[arrival $partner $side] - [arrival $top_clock $side]}]
    dict set pairs [list $instance $kind [get_full_name $top_clock] [get_full_name $partner]] $offset
  }
}

# Every partition port but the pass-through, the scan and test pins and the
# tied position must meet a pair in each instance.
set paired [dict create]
dict for {key offset} $pairs {
  dict set paired [file dirname [lindex $key 3]] 1
}
set unpaired {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set port [file tail [get_full_name $pin]]
    if {[regexp {^(clk|pt_in|pt_out|scan_in|scan_out|scan_mode|scan_en|part_index)(\[|$)} $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set registers [get_fanout -from $pin -endpoints_only -flat]
    } else {
      set registers [get_fanin -to $pin -startpoints_only -flat]
    }
    set found 0
    foreach register $registers {
      if {[dict exists $paired [get_full_name [get_cells -of_objects $register]]]} {
        set found 1
      }
    }
    if {!$found} {
      lappend unpaired $instance/$port
    }
  }
}
if {[llength $unpaired] > 0} {
  flat_error "[llength $unpaired] partition ports meet no boundary register pair, such as [lrange $unpaired 0 3]"
}

# worst offset of each instance and kind
set channel [open $out_dir/pairs.tsv w]
puts $channel [join {instance kind top_clock_pin partition_clock_pin offset_ns} \t]
set worst_all 0.0
foreach instance $partitions {
  foreach kind {bcast drain reset} {
    set count 0
    set worst ""
    dict for {key offset} $pairs {
      lassign $key pair_instance pair_kind top_pin partition_pin
      if {$pair_instance ne $instance || $pair_kind ne $kind} {
        continue
      }
      puts $channel [join [list {*}$key [format %.4f $offset]] \t]
      incr count
      if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} {
        set worst [list $offset $top_pin $partition_pin]
      }
    }
    if {$count == 0} {
      flat_error "$instance has no boundary pair of part_$kind"
    }
    lassign $worst offset top_pin partition_pin
    set worst_all [expr {max($worst_all, abs($offset))}]
    note [format "%s part_%s: %d pairs, worst offset %+.3f ns, %s to %s" $instance $kind $count $offset $top_pin $partition_pin]
  }
}
close $channel
verdict [expr {$worst_all <= $max_offset}] \
  [format "boundary register pairs at %s within %.3f ns, limit %.3f ns" $corner $worst_all $max_offset]

close $report
exit $failed
