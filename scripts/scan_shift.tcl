#!/usr/bin/env tclsh

proc stop {message} {
  puts "scan: $message"
  exit 2
}

proc read_text {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# netlist reading

proc net_name {token} {
  return [string trim $token]
}

# A pin expression as a list of bit nets, most significant bit first.
# Constants become empty entries.
proc expression_bits {expression width_of} {
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
    set parts [split [string range $expression 1 end-1] ","]
  } else {
    set parts [list $expression]
  }
  set bits {}
  foreach part $parts {
    set part [string trim $part]
    if {[regexp {^[0-9]*'[bhdBHD]} $part]} {
      regexp {^([0-9]*)'} $part -> size
      if {$size eq ""} {
        set size 1
      }
      for {set index 0} {$index < $size} {incr index} {
        lappend bits ""
      }
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\[([0-9]+):([0-9]+)\]$} $part -> base high low]} {
      for {set index $high} {$index >= $low} {incr index -1} {
        lappend bits "$base\[$index\]"
      }
    } elseif {[string index $part 0] ne "\\" && [dict exists $width_of $part] && [dict get $width_of $part] > 1} {
      for {set index [expr {[dict get $width_of $part] - 1}]} {$index >= 0} {incr index -1} {
        lappend bits "$part\[$index\]"
      }
    } else {
      lappend bits [net_name $part]
    }
  }
  return $bits
}

proc is_output_pin {cell pin} {
  global module_ports
  if {[info exists module_ports($cell)]} {
    return [expr {[dict exists [dict get $module_ports($cell) directions] $pin]
                  && [dict get $module_ports($cell) directions $pin] eq "output"}]
  }
  return [expr {[lsearch -exact {Q Q_N X Y GCLK HI LO COUT SUM} $pin] >= 0 || [string match dout* $pin]}]
}

# Reads one module into the arrays of netlist tag. Bus pins of instances of
# a module read before are split into bits, so that a chain can be followed
# into and out of a partition.
proc read_netlist {tag path} {
  global module_ports cells pins driver port_nets flop_list
  set text [read_text $path]
  regsub -all {//[^\n]*} $text "" text
  set module ""
  set widths [dict create]
  set directions [dict create]
  set cells($tag) {}
  set flop_list($tag) {}
  set port_nets($tag) {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      if {$module ne ""} {
        stop "$path holds more than one module"
      }
      set module $name
      continue
    }
    if {[regexp {^endmodule} $statement]} {
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[([0-9]+):([0-9]+)\]\s*)?(\S+)$} $statement -> direction high low name]} {
      set width [expr {$high eq "" ? 1 : $high - $low + 1}]
      dict set widths $name $width
      if {$width == 1} {
        dict set directions $name $direction
        lappend port_nets($tag) $name
      } else {
        for {set index $low} {$index <= $high} {incr index} {
          dict set directions "$name\[$index\]" $direction
          lappend port_nets($tag) "$name\[$index\]"
        }
      }
      continue
    }
    if {[regexp {^wire\s} $statement]} {
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      set left_bits [expression_bits $left $widths]
      set right_bits [expression_bits $right $widths]
      if {[llength $left_bits] != [llength $right_bits]} {
        stop "$path: cannot read assign $left = $right"
      }
      foreach left_bit $left_bits right_bit $right_bits {
        if {$right_bit ne ""} {
          set driver($tag,$left_bit) [list "" $right_bit]
        }
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
      stop "$path: cannot read the statement '[string range $statement 0 80]'"
    }
    set instance [net_name $instance]
    set pin_nets [dict create]
    foreach {-> pin expression} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(([^()]*)\)} $connections] {
      set pin_width 1
      if {[info exists module_ports($cell)] && [dict exists [dict get $module_ports($cell) widths] $pin]} {
        set pin_width [dict get $module_ports($cell) widths $pin]
      }
      set bits [expression_bits $expression [dict create]]
      if {[llength $bits] == 1 && $pin_width > 1} {
        stop "$path: $instance pin $pin needs a concatenation of $pin_width bits"
      }
      if {[llength $bits] == 0} {
        continue
      }
      if {[llength $bits] == 1} {
        set names [list $pin]
      } else {
        set names {}
        for {set index [expr {[llength $bits] - 1}]} {$index >= 0} {incr index -1} {
          lappend names "$pin\[$index\]"
        }
      }
      foreach name $names bit $bits {
        if {$bit eq ""} {
          continue
        }
        dict set pin_nets $name $bit
        if {[is_output_pin $cell [regsub {\[[0-9]+\]$} $name ""]] || [is_output_pin $cell $name]} {
          if {[info exists driver($tag,$bit)]} {
            stop "$path: net $bit has two drivers"
          }
          set driver($tag,$bit) [list $instance $name]
        }
      }
    }
    set cells($tag,$instance) $cell
    set pins($tag,$instance) $pin_nets
    lappend cells($tag) $instance
    if {[regexp {^sky130_fd_sc_hd__(s?e?df[a-z]*|dl[a-z]*)_[0-9]+$} $cell -> base] && ![string match *clkp $base]} {
      lappend flop_list($tag) $instance
    }
  }
  if {$module eq ""} {
    stop "$path holds no module"
  }
  set module_ports($module) [dict create widths $widths directions $directions]
  return $module
}

proc cell_base {cell} {
  if {[regexp {^sky130_fd_sc_hd__([a-z0-9]+?)_[0-9]+$} $cell -> base]} {
    return $base
  }
  return $cell
}

proc is_scan_flop {cell} {
  return [regexp {^s(e?)df[a-z]+$} [cell_base $cell]]
}

# Follows a chain from its scan output back to its scan input, through
# buffers, inverters, scan flops (Q back to SCD) and partition instances.
# Returns the flops from the scan output end, the inversion and an error.
proc trace_chain {tag out_net in_net part_chains} {
  global cells pins driver port_nets
  set flops {}
  set inverted 0
  set net $out_net
  set seen [dict create]
  set through {}
  while {1} {
    if {$net eq $in_net} {
      return [list $flops $inverted "" $through]
    }
    if {[dict exists $seen $net]} {
      return [list $flops $inverted "loop at net $net" $through]
    }
    dict set seen $net 1
    if {![info exists driver($tag,$net)]} {
      if {[lsearch -exact $port_nets($tag) $net] >= 0} {
        return [list $flops $inverted "reaches input $net instead of $in_net" $through]
      }
      return [list $flops $inverted "net $net has no driver" $through]
    }
    lassign $driver($tag,$net) instance pin
    if {$instance eq ""} {
      set net $pin
      continue
    }
    set cell $cells($tag,$instance)
    set base [cell_base $cell]
    set connections $pins($tag,$instance)
    if {[regexp {^(buf|clkbuf|bufbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*|probe_p)$} $base]} {
      set next A
    } elseif {[regexp {^(inv|clkinv|clkinvlp|bufinv)$} $base]} {
      set next A
      set inverted [expr {!$inverted}]
    } elseif {[is_scan_flop $cell] && ($pin eq "Q" || $pin eq "Q_N")} {
      lappend flops $instance
      if {$pin eq "Q_N"} {
        set inverted [expr {!$inverted}]
      }
      set next SCD
    } elseif {[dict exists $part_chains $cell] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> part_chain]} {
      set inner [dict get $part_chains $cell $part_chain]
      if {[lindex $inner 2] ne ""} {
        return [list $flops $inverted "$instance chain $part_chain: [lindex $inner 2]" $through]
      }
      foreach flop [lindex $inner 0] {
        lappend flops "$instance/$flop"
      }
      set inverted [expr {$inverted ^ [lindex $inner 1]}]
      lappend through [list $instance $part_chain]
      set next "scan_in\[$part_chain\]"
    } else {
      return [list $flops $inverted "passes through $cell $instance pin $pin" $through]
    }
    if {![dict exists $connections $next]} {
      return [list $flops $inverted "$instance pin $next is open" $through]
    }
    set net [dict get $connections $next]
  }
}

# The clock port that a flop's clock pin comes from, through clock
# buffers, inverters and clock gates. Returns the port and an error.
proc clock_root {tag net} {
  global cells pins driver port_nets
  set seen [dict create]
  while {![dict exists $seen $net]} {
    dict set seen $net 1
    if {![info exists driver($tag,$net)]} {
      if {[lsearch -exact $port_nets($tag) $net] >= 0} {
        return [list $net ""]
      }
      return [list "" "net $net has no driver"]
    }
    lassign $driver($tag,$net) instance pin
    if {$instance eq ""} {
      set net $pin
      continue
    }
    set base [cell_base $cells($tag,$instance)]
    if {[regexp {^(buf|clkbuf|clkdlybuf[a-z0-9]*|inv|clkinv|clkinvlp)$} $base]} {
      set next A
    } elseif {[regexp {^s?dlclkp$} $base] && $pin eq "GCLK"} {
      set next CLK
    } else {
      return [list "" "clock passes through $cells($tag,$instance) $instance"]
    }
    if {![dict exists $pins($tag,$instance) $next]} {
      return [list "" "$instance pin $next is open"]
    }
    set net [dict get $pins($tag,$instance) $next]
  }
  return [list "" "clock loop at net $net"]
}

proc flop_clock {tag flop} {
  global pins
  foreach pin {CLK CLK_N} {
    if {[dict exists $pins($tag,$flop) $pin]} {
      return [clock_root $tag [dict get $pins($tag,$flop) $pin]]
    }
  }
  return [list "" "$flop has no clock pin"]
}

# flops of a chain by the clock port that they come from, and the errors
# of the trace; a partition flop is clocked through its instance's pin
proc chain_clocks {flops partitions} {
  global pins
  set counts [dict create]
  set errors {}
  foreach flop $flops {
    set hierarchy [flop_hierarchy $flop $partitions]
    if {[llength $hierarchy] == 2} {
      lassign $hierarchy instance local
      lassign [flop_clock part $local] root error
      if {$error eq "" && [dict exists $pins(main,$instance) $root]} {
        lassign [clock_root main [dict get $pins(main,$instance) $root]] root error
      } elseif {$error eq ""} {
        set error "$instance pin $root is open"
      }
    } else {
      lassign [flop_clock main $flop] root error
    }
    if {$error ne ""} {
      lappend errors "[regsub -all {\\} $flop {}]: $error"
    } else {
      dict incr counts $root
    }
  }
  return [list $counts $errors]
}

# lengths from the flow's log line of the scan stitch
proc report_lengths {path} {
  if {![file readable $path]} {
    return {}
  }
  set lengths {}
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {flow: stitched ([0-9]+) flops into ([0-9]+) chains \(([^)]*)\)} $line -> total count list]} {
      set lengths [dict create]
      set sum 0
      foreach entry $list {
        lassign [split $entry ":"] chain length
        dict set lengths $chain $length
        incr sum $length
      }
      if {[dict size $lengths] != $count || $sum != $total} {
        stop "$path: chain report lists [dict size $lengths] of $count chains and $sum of $total flops"
      }
    }
  }
  return $lengths
}

proc chain_count {tag} {
  global port_nets
  set count 0
  while {[lsearch -exact $port_nets($tag) "scan_out\[$count\]"] >= 0} {
    incr count
  }
  return $count
}

# hierarchical name for the bench, below dut, from a list of instance names
proc bench_path {names} {
  set path "dut"
  foreach name $names {
    if {[string index $name 0] eq "\\"} {
      append path ".$name "
    } else {
      append path ".$name"
    }
  }
  return $path
}

# a partition flop is named INSTANCE/FLOP, a flop of the block itself keeps
# its own name, whose hierarchy is escaped
proc flop_hierarchy {flop partitions} {
  if {[regexp {^([^/\\]+)/(.*)$} $flop -> instance local] && [lsearch -exact $partitions $instance] >= 0} {
    return [list $instance $local]
  }
  return [list $flop]
}

proc prepare {block out_dir max_length netlist report {part_netlist ""} {part_report ""}} {
  global cells pins flop_list
  file mkdir $out_dir

  # partition chains first, for a top that holds partitions
  set part_chains [dict create]
  set part_lengths {}
  set part_module ""
  set part_count 0
  if {$part_netlist ne ""} {
    set part_module [read_netlist part $part_netlist]
    set part_count [chain_count part]
    set traces [dict create]
    for {set chain 0} {$chain < $part_count} {incr chain} {
      dict set traces $chain [trace_chain part "scan_out\[$chain\]" "scan_in\[$chain\]" {}]
    }
    dict set part_chains $part_module $traces
    set part_lengths [report_lengths $part_report]
  }

  set module [read_netlist main $netlist]
  if {$module ne $block} {
    stop "$netlist holds $module, not $block"
  }
  set count [chain_count main]
  if {$count == 0} {
    stop "$block has no scan outputs"
  }
  set lengths [report_lengths $report]

  # every flop of the design, with partition flops under their instance
  set all_flops [dict create]
  foreach flop $flop_list(main) {
    dict set all_flops $flop $cells(main,$flop)
  }
  set partitions {}
  foreach instance $cells(main) {
    if {$cells(main,$instance) eq $part_module && $part_module ne ""} {
      lappend partitions $instance
      foreach flop $flop_list(part) {
        dict set all_flops "$instance/$flop" $cells(part,$flop)
      }
    }
  }

  # the block's own chains come first, then those of u_part0, u_part1 and on
  set own_count [expr {$count - [llength $partitions] * $part_count}]

  set rows {}
  set plusargs [list "+chains=$count"]
  set chained [dict create]
  set chain_flops [dict create]
  set static_misses 0
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [trace_chain main "scan_out\[$chain\]" "scan_in\[$chain\]" $part_chains] flops inverted error through
    dict set chain_flops $chain $flops
    set traced [llength $flops]
    set notes {}
    if {$error ne ""} {
      lappend notes "trace: $error"
    }

    # the report's length, the top's own or the partition's
    set expected ""
    set source ""
    if {$chain < $own_count} {
      if {[dict exists $lengths $chain]} {
        set expected [dict get $lengths $chain]
        set source "$block chain $chain"
      }
    } else {
      set part_index [expr {($chain - $own_count) / $part_count}]
      set part_chain [expr {($chain - $own_count) % $part_count}]
      if {[dict exists $part_lengths $part_chain]} {
        set expected [dict get $part_lengths $part_chain]
      }
      set source "u_part$part_index chain $part_chain"
      if {$error eq "" && $through ne [list [list "u_part$part_index" $part_chain]]} {
        lappend notes "runs through {$through}, expected u_part$part_index chain $part_chain"
      }
    }
    if {$expected eq ""} {
      lappend notes "no length in the chain report"
    } elseif {$error eq "" && $traced != $expected} {
      lappend notes "traced length $traced, chain report $expected"
    }
    if {$traced > $max_length} {
      lappend notes "longer than $max_length flops"
    }

    set last [lindex $flops 0]
    if {$last ne "" && [string match -nocase *sync*stage1* $last]} {
      lappend notes "ends on synchronizer first stage $last"
    }
    foreach flop $flops {
      if {[dict exists $chained $flop]} {
        lappend notes "$flop is on chains [dict get $chained $flop] and $chain"
      }
      dict set chained $flop $chain
    }

    set verdict [expr {[llength $notes] == 0 ? "ok" : "miss"}]
    if {$verdict ne "ok"} {
      incr static_misses
    }
    lappend rows [list $chain $expected $traced $inverted $source $last $verdict [join $notes "; "]]
    set simulated [expr {$expected ne "" ? $expected : $traced}]
    lappend plusargs "+length$chain=$simulated" "+invert$chain=$inverted"
  }

  # full scan: every flop of the design on exactly one chain
  set off_chain {}
  dict for {flop cell} $all_flops {
    if {![dict exists $chained $flop]} {
      lappend off_chain "$flop ($cell)"
    }
  }

  # Where a plan is given, the chain count and the clock of every chain are
  # held to it: SCAN_CLOCKS names the clock of each of the block's own
  # chains in order, SCAN_PART_CLOCKS that of each partition chain.
  if {[info exists ::env(SCAN_CLOCKS)] && $::env(SCAN_CLOCKS) ne ""} {
    set plan_lines {}
    set own_plan $::env(SCAN_CLOCKS)
    set part_plan {}
    if {[llength $partitions] > 0} {
      if {![info exists ::env(SCAN_PART_CLOCKS)] || $::env(SCAN_PART_CLOCKS) eq ""} {
        stop "SCAN_PART_CLOCKS is not set for a block with partitions"
      }
      set part_plan $::env(SCAN_PART_CLOCKS)
    }
    set counted "$own_count chains of $block's own"
    set planned "[llength $own_plan]"
    if {[llength $partitions] > 0} {
      append counted " and $part_count in each of [llength $partitions] partition instances"
      append planned " and [llength $part_plan]"
    }
    if {$own_count == [llength $own_plan] && ([llength $partitions] == 0 || $part_count == [llength $part_plan])} {
      lappend plan_lines "PASS chain count: $counted, as planned"
    } else {
      lappend plan_lines "FAIL chain count: $counted, the plan $planned"
    }
    set on_clock [dict create]
    set clock_misses 0
    for {set chain 0} {$chain < $count} {incr chain} {
      if {$chain < $own_count} {
        set clock [lindex $own_plan $chain]
      } else {
        set clock [lindex $part_plan [expr {($chain - $own_count) % $part_count}]]
      }
      lassign [chain_clocks [dict get $chain_flops $chain] $partitions] counts errors
      set found {}
      dict for {root number} $counts {
        lappend found "$number [expr {$number == 1 ? "flop" : "flops"}] on $root"
      }
      if {[llength $found] == 0} {
        set found [list "no flops"]
      }
      set miss ""
      if {[llength $errors] > 0} {
        set miss "[llength $errors] flops trace to no clock port, first [lindex $errors 0]"
      } elseif {$clock eq ""} {
        set miss "[join $found {, }], no clock planned"
      } elseif {[dict keys $counts] ne [list $clock]} {
        set miss "[join $found {, }], the plan $clock"
      }
      if {$miss eq ""} {
        dict lappend on_clock $clock $chain
      } else {
        lappend plan_lines "FAIL chain $chain clock: $miss"
        incr clock_misses
      }
    }
    set summary {}
    dict for {clock chains} $on_clock {
      if {[llength $chains] <= 2} {
        lappend summary "[expr {[llength $chains] == 1 ? "chain" : "chains"}] [join $chains { and }] on $clock"
      } else {
        lappend summary "[llength $chains] chains on $clock"
      }
    }
    if {$clock_misses == 0} {
      lappend plan_lines "PASS chain clocks: [join $summary {, }], as planned"
    }
    write_text [file join $out_dir plan.txt] "[join $plan_lines \n]\n"
  }

  set table "chain\treport\ttraced\tinverted\tsource\tlast\tstatic\tnote\n"
  foreach row $rows {
    append table [join $row "\t"] "\n"
  }
  write_text [file join $out_dir chains.tsv] $table
  write_text [file join $out_dir off_chain.txt] [join $off_chain "\n"]
  write_text [file join $out_dir flops.txt] "[dict size $all_flops] [dict size $chained]\n"
  write_text [file join $out_dir sim.args] "[join $plusargs "\n"]\n"

  # setup for the bench: the block, its scan width and every asynchronous
  # reset and set pin of a flop
  set reset_pins {}
  dict for {flop cell} $all_flops {
    set hierarchy [flop_hierarchy $flop $partitions]
    if {[llength $hierarchy] == 2} {
      set connections $pins(part,[lindex $hierarchy 1])
    } else {
      set connections $pins(main,$flop)
    }
    set path [bench_path $hierarchy]
    foreach pin {RESET_B SET_B} {
      if {[dict exists $connections $pin]} {
        lappend reset_pins [list "$path.$pin" "[regsub -all {\\} $flop {}] $pin"]
      }
    }
  }
  set setup ""
  if {$block eq "hsr_top"} {
    append setup "`define SCAN_SHIFT_TOP\n"
  }
  append setup "localparam int SCAN_PORTS = $count;\n"
  append setup "localparam int RESET_PINS = [expr {max(1, [llength $reset_pins])}];\n"
  append setup "logic \[RESET_PINS-1:0\] reset_pin;\n"
  if {[llength $reset_pins] == 0} {
    append setup "assign reset_pin = 1'b1;\n"
  }
  set index 0
  foreach entry $reset_pins {
    append setup "assign reset_pin\[$index\] = [lindex $entry 0];\n"
    incr index
  }
  append setup "function automatic string reset_pin_name(int index);\n  case (index)\n"
  set index 0
  foreach entry $reset_pins {
    append setup "    $index: return \"[lindex $entry 1]\";\n"
    incr index
  }
  append setup "    default: return \"none\";\n  endcase\nendfunction\n"
  write_text [file join $out_dir scan_shift_setup.svh] $setup

  puts "scan: $block, $count chains traced, [dict size $chained] of [dict size $all_flops] flops on chains,\
        [llength $reset_pins] reset and set pins watched, $static_misses chains with static misses"
}

# verdict from the static results and the simulation log
proc judge {out_dir sim_log sim_status} {
  set rows {}
  foreach line [lrange [split [string trim [read_text [file join $out_dir chains.tsv]]] "\n"] 1 end] {
    lappend rows [split $line "\t"]
  }
  lassign [read_text [file join $out_dir flops.txt]] flop_total flop_chained
  set off_chain [string trim [read_text [file join $out_dir off_chain.txt]]]

  set simulated [dict create]
  set resets ""
  set done 0
  set unparsed {}
  if {[file readable $sim_log]} {
    foreach line [split [read_text $sim_log] "\n"] {
      if {![string match "SCAN *" $line]} {
        continue
      }
      if {[regexp {^SCAN chain ([0-9]+) length ([0-9]+) first_known ([-0-9]+) flush_errors ([0-9]+) random_errors ([0-9]+)( .*)?$} \
             $line -> chain length known flush random detail]} {
        dict set simulated $chain [list $length $known $flush $random [string trim $detail]]
      } elseif {[regexp {^SCAN resets ([0-9]+) watched ([0-9]+) asserted(.*)$} $line -> watched asserted detail]} {
        set resets [list $watched $asserted [string trim $detail]]
      } elseif {$line eq "SCAN done"} {
        set done 1
      } else {
        lappend unparsed $line
      }
    }
  }

  set misses 0
  foreach row $rows {
    lassign $row chain expected traced inverted source last static note
    set reasons {}
    if {$static ne "ok"} {
      lappend reasons $note
    }
    if {![dict exists $simulated $chain]} {
      lappend reasons "no simulation result"
    } else {
      lassign [dict get $simulated $chain] length known flush random detail
      if {$known != $length} {
        lappend reasons [expr {$known < 0 ? "simulation: output never known" : "simulation: output known after $known shifts, expected $length"}]
      }
      if {$flush > 0} {
        lappend reasons "simulation: $flush flush bits wrong $detail"
      }
      if {$random > 0} {
        lappend reasons "simulation: $random random bits wrong $detail"
      }
    }
    set label "chain $chain length [expr {$expected eq "" ? $traced : $expected}]"
    if {$source ne "" && ![string match "hsr_* chain *" $source]} {
      append label " ($source)"
    }
    if {[llength $reasons] == 0} {
      puts "PASS $label, ends on [regsub -all {\\} $last {}]"
    } else {
      puts "FAIL $label: [join $reasons {; }]"
      incr misses
    }
  }

  set plan_file [file join $out_dir plan.txt]
  if {[file exists $plan_file]} {
    foreach line [split [string trim [read_text $plan_file]] "\n"] {
      puts $line
      if {[string match "FAIL *" $line]} {
        incr misses
      }
    }
  }
  if {$flop_chained != $flop_total || $off_chain ne ""} {
    puts "FAIL full scan: $flop_chained of $flop_total flops on chains, first off chain: [lindex [split $off_chain \n] 0]"
    incr misses
  } else {
    puts "PASS full scan: $flop_total of $flop_total flops on chains"
  }
  if {$resets eq ""} {
    puts "FAIL resets: no result from the simulation"
    incr misses
  } elseif {[lindex $resets 1] != 0} {
    puts "FAIL resets: [lindex $resets 1] of [lindex $resets 0] reset and set pins asserted in shift mode, [string trimleft [lindex $resets 2] ", "]"
    incr misses
  } else {
    puts "PASS resets: none of [lindex $resets 0] reset and set pins asserted in shift mode"
  }
  if {!$done} {
    puts "FAIL simulation: the bench did not finish, see $sim_log"
    incr misses
  }
  if {$sim_status != 0} {
    puts "FAIL simulation: exit status $sim_status, see $sim_log"
    incr misses
  }
  foreach line $unparsed {
    puts "FAIL simulation: unparsed line '$line'"
    incr misses
  }
  puts "scan: [llength $rows] chains, $misses misses"
  exit [expr {$misses == 0 ? 0 : 1}]
}

# A copy of a netlist in which the scan inputs of two flops of one chain are
# exchanged, as a bad input that the check must fail on.
proc swap {netlist out chain first second} {
  global pins
  read_netlist main $netlist
  lassign [trace_chain main "scan_out\[$chain\]" "scan_in\[$chain\]" {}] flops inverted error
  if {$error ne ""} {
    stop "chain $chain does not trace: $error"
  }
  set flops [lreverse $flops]
  set text [read_text $netlist]
  set nets {}
  foreach position [list $first $second] {
    set flop [lindex $flops [expr {$position - 1}]]
    if {$flop eq ""} {
      stop "chain $chain has no flop at position $position"
    }
    lappend nets [dict get $pins(main,$flop) SCD]
  }
  foreach position [list $first $second] net [lreverse $nets] {
    set flop [lindex $flops [expr {$position - 1}]]
    if {[string index $net 0] eq "\\"} {
      append net " "
    }
    set pattern "(\\s[regsub -all {[][\\$.()*+?^{}|]} $flop {\\&}]\\s+\\(\[^;\]*?\\.SCD\\()\[^)\]*(\\))"
    if {[regsub $pattern $text "\\1[string map {\\ \\\\ & \\&} $net]\\2" text] != 1} {
      stop "cannot rewrite the SCD pin of $flop"
    }
    puts "scan: $flop (position $position of chain $chain) now takes $net"
  }
  write_text $out $text
}

# A copy of a netlist in which one flop of a chain takes its clock from the
# net that clocks the first flop of another chain, as a bad input for the
# chain clocks.
proc reclock {netlist out chain position donor} {
  global pins
  read_netlist main $netlist
  set flops {}
  foreach index [list $chain $donor] {
    lassign [trace_chain main "scan_out\[$index\]" "scan_in\[$index\]" {}] traced inverted error
    if {$error ne ""} {
      stop "chain $index does not trace: $error"
    }
    lappend flops [lreverse $traced]
  }
  set flop [lindex $flops 0 [expr {$position - 1}]]
  set donor_flop [lindex $flops 1 0]
  if {$flop eq "" || $donor_flop eq ""} {
    stop "chain $chain has no flop at position $position, or chain $donor has none"
  }
  set net [dict get $pins(main,$donor_flop) CLK]
  if {[string index $net 0] eq "\\"} {
    append net " "
  }
  set pattern "(\\s[regsub -all {[][\\$.()*+?^{}|]} $flop {\\&}]\\s+\\(\[^;\]*?\\.CLK\\()\[^)\]*(\\))"
  set text [read_text $netlist]
  if {[regsub $pattern $text "\\1[string map {\\ \\\\ & \\&} $net]\\2" text] != 1} {
    stop "cannot rewrite the CLK pin of $flop"
  }
  puts "scan: $flop (position $position of chain $chain) now takes its clock from $net"
  write_text $out $text
}

set command [lindex $argv 0]
switch -- $command {
  prepare {
    if {[llength $argv] != 6 && [llength $argv] != 8} {
      stop "prepare BLOCK OUT_DIR MAX_LENGTH NETLIST REPORT_LOG \[PART_NETLIST PART_REPORT_LOG\]"
    }
    prepare {*}[lrange $argv 1 end]
  }
  judge {
    if {[llength $argv] != 4} {
      stop "judge OUT_DIR SIM_LOG SIM_STATUS"
    }
    judge {*}[lrange $argv 1 end]
  }
  swap {
    if {[llength $argv] != 6} {
      stop "swap NETLIST OUT_NETLIST CHAIN FIRST SECOND"
    }
    swap {*}[lrange $argv 1 end]
  }
  reclock {
    if {[llength $argv] != 6} {
      stop "reclock NETLIST OUT_NETLIST CHAIN POSITION DONOR_CHAIN"
    }
    reclock {*}[lrange $argv 1 end]
  }
  default {
    stop "unknown command '$command', use prepare, judge, swap or reclock"
  }
}
