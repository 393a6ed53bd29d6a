source [file join [file dirname [info script]] flat_load.tcl]

# a slack as a number, or empty where nothing is timed
proc slack_value {text} {
  if {![string is double -strict $text]} {
    flat_error "slack '$text' is not a number"
  }
  if {abs($text) >= 1e29} {
    return ""
  }
  return $text
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_property $clock full_name]
}

# worst path of each endpoint within a set, as a dictionary from the
# endpoint's name to {slack startpoint endpoint}
proc endpoint_paths {delay arguments launch_clock} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1000000 -endpoint_path_count 1] {
    if {$launch_clock ne "" && [clock_name [get_property $path endpoint_clock]] ne $launch_clock} {
      continue
    }
    set slack [slack_value [get_property $path slack]]
    if {$slack eq ""} {
      continue
    }
    set endpoint [get_property $path endpoint]
    set key [get_full_name $endpoint]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_property $path startpoint] $endpoint]
    }
  }
  return $worst
}

# start and end sets
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set top_names [dict create]
foreach cell $top_cells {
  dict set top_names [get_full_name $cell] 1
}
foreach clock {clk cfg_clk} {
  set top_registers($clock) {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    if {[dict exists $top_names [get_full_name $cell]]} {
      lappend top_registers($clock) $cell
    }
  }
  if {[llength $top_registers($clock)] == 0} {
    flat_error "no top register is clocked by $clock"
  }
}

# Path classes, each with its name, its arguments to find_timing_paths and
# the clock that must launch and capture. A path can belong to more than
# one class, such as a pass-through path out of one instance and into the
# next.
set classes {}
foreach instance $partitions {
  set outside [concat $top_cells $sram_cells]
  foreach other $partitions {
    if {$other ne $instance} {
      set outside [concat $outside $part_cells($other)]
    }
  }
  lappend classes "inside $instance" [list -from $part_cells($instance) -to $part_cells($instance)] ""
  lappend classes "into $instance" [list -from [concat $outside $inputs] -to $part_cells($instance)] ""
  lappend classes "out of $instance" [list -from $part_cells($instance) -to [concat $outside $outputs]] ""
}
foreach clock {clk cfg_clk} {
  lappend classes "top register to register, $clock" [list -from $top_registers($clock) -to $top_cells] $clock
}
lappend classes "SRAM read" [list -from $sram_cells] ""
lappend classes "SRAM write" [list -to $sram_cells] ""
lappend classes "input ports" [list -from $inputs] ""
lappend classes "output ports" [list -to $outputs] ""
lappend classes "crossing clk to cfg_clk" [list -from [get_clocks clk] -to [get_clocks cfg_clk]] ""
lappend classes "crossing cfg_clk to clk" [list -from [get_clocks cfg_clk] -to [get_clocks clk]] ""
lappend classes "all paths" {} ""

# worst slack, endpoints and misses of each class
set channel [open $out_dir/classes.rpt w]
set paths [open $out_dir/worst_paths.rpt w]
set header [format "%-34s %9s %6s %5s %9s %6s %5s" "path class" setup ends miss hold ends miss]
puts $channel "flat timing at $corner, slack in ns"
puts $channel $header
puts "flat: path classes at $corner, slack in ns"
puts "flat: $header"
set covered [dict create max {} min {}]
foreach {name arguments clock} $classes {
  set fields [list $name]
  foreach delay {max min} {
    set ends [endpoint_paths $delay $arguments $clock]
    set misses 0
    set worst ""
    foreach end [dict values $ends] {
      set slack [lindex $end 0]
      if {$slack < 0} {
        incr misses
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      lappend fields none 0 0
      continue
    }
    lassign $worst slack startpoint endpoint
    lappend fields [format %.3f $slack] [dict size $ends] $misses
    if {$name eq "all paths"} {
      set all($delay) [list $slack $misses [dict size $ends]]
      set all_ends($delay) [dict keys $ends]
    } else {
      foreach key [dict keys $ends] {
        dict set covered $delay $key 1
      }
    }
    with_output_to_variable text {
      report_checks -path_delay $delay -from $startpoint -to $endpoint -fields {slew cap} -digits 3
    }
    puts $paths "$name, [dict get {max setup min hold} $delay]\n$text"
  }
  set line [format "%-34s %9s %6s %5s %9s %6s %5s" {*}$fields]
  puts $channel $line
  puts "flat: $line"
}
close $paths
close $channel

# every timed endpoint must fall into some class
foreach delay {max min} {
  if {![info exists all($delay)]} {
    flat_error "no path is timed for [dict get {max setup min hold} $delay]"
  }
  set unclassed {}
  foreach key $all_ends($delay) {
    if {![dict exists $covered $delay $key]} {
      lappend unclassed $key
    }
  }
  if {[llength $unclassed] > 0} {
    flat_error "[llength $unclassed] [dict get {max setup min hold} $delay] endpoints lie outside every path class, such as [lrange $unclassed 0 3]"
  }
}

# Slack of each partition port bit in each instance. An input is judged at
# its loads inside the instance, an output at its loads outside, so that
# only paths through the port count.
set port_rows {}
set untimed {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set loads {}
    foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
      if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
        continue
      }
      set inside [string match $instance/* [get_full_name $load]]
      if {($direction eq "input") == $inside} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      flat_error "port $instance/$port drives no load"
    }
    set setup ""
    set hold ""
    set constant 1
    foreach load $loads {
      if {[sta::pin_sim_logic_value $load] ni {0 1}} {
        set constant 0
      }
      foreach {side delay} {setup max hold min} {
        set slack [slack_value [get_property $load slack_$delay]]
        if {$slack ne "" && ([set $side] eq "" || $slack < [set $side])} {
          set $side $slack
        }
      }
    }
    if {$constant} {
      set state constant
    } elseif {$setup eq "" || $hold eq ""} {
      set state untimed
      lappend untimed $instance/$port
    } else {
      set state timed
    }
    lappend port_rows [list $instance $port $direction $setup $hold $state]
  }
}

set channel [open $out_dir/ports.tsv w]
puts $channel [join {instance port direction setup_ns hold_ns state} \t]
foreach row $port_rows {
  lassign $row instance port direction setup hold state
  foreach side {setup hold} {
    set $side [expr {[set $side] eq "" ? "-" : [format %.4f [set $side]]}]
  }
  puts $channel [join [list $instance $port $direction $setup $hold $state] \t]
}
close $channel

# Top-side figures of each partition port bit, counted as the partition's
# budgets count them, from the mean clock arrival at the instance's
# registers: for an input, the latest and earliest arrival at the pin, and
# for an output, the delay that the outside takes, as an output delay would
# give it, beside the arrival of the partition's own data at the pin. The
# clock uncertainty is taken off, since the partition's own constraints add
# it again.
set period [get_property [get_clocks clk] period]
set channel [open $::env(FLAT_SDC)]
set sdc_text [read $channel]
close $channel
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty\\s+-$side\\s+(\\S+)\\s+\\\[get_clocks clk\\\]" $sdc_text -> uncertainty($side)]} {
    flat_error "$::env(FLAT_SDC) sets no $side uncertainty on clk"
  }
}
set channel [open $out_dir/outside.tsv w]
puts $channel [join {instance port direction mean_clock_ns outside_max_ns outside_min_ns own_max_ns own_min_ns} \t]
foreach instance $partitions {
  set latencies {}
  foreach clock_pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {![string match $instance/* [get_full_name $clock_pin]]} {
      continue
    }
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) >= 1e29} {
      flat_error "no clock arrival at [get_full_name $clock_pin]"
    }
    lappend latencies [expr {($late + $early) / 2.0}]
  }
  if {[llength $latencies] == 0} {
    flat_error "no register of $instance is clocked by clk"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  foreach row $port_rows {
    lassign $row row_instance port direction setup hold state
    if {$row_instance ne $instance || $state ne "timed"} {
      continue
    }
    set pin [get_pins $instance/$port]
    set outside {}
    set own {}
    foreach side {max min} {
      set figures {}
      set arrivals {}
      foreach transition {rise fall} {
        set arrival [get_property $pin arrival_${side}_$transition]
        set slack [get_property $pin slack_${side}_$transition]
        if {![string is double -strict $arrival] || abs($arrival) >= 1e29 || ![string is double -strict $slack] || abs($slack) >= 1e29} {
          continue
        }
        lappend arrivals [expr {$arrival - $mean}]
        if {$direction eq "input"} {
          lappend figures [expr {$arrival - $mean}]
        } elseif {$side eq "max"} {
          lappend figures [expr {$period + $mean - $uncertainty(setup) - ($arrival + $slack)}]
        } else {
          lappend figures [expr {$mean + $uncertainty(hold) - ($arrival - $slack)}]
        }
      }
      if {[llength $figures] == 0} {
        flat_error "$instance/$port has no $side arrival and slack at its pin"
      }
      lappend outside [format %.4f [tcl::mathfunc::$side {*}$figures]]
      lappend own [expr {$direction eq "input" ? "-" : [format %.4f [tcl::mathfunc::$side {*}$arrivals]]}]
    }
    puts $channel [join [list $instance $port $direction [format %.4f $mean] {*}$outside {*}$own] \t]
  }
}
close $channel

# worst bit of each bus
set buses {}
set worst [dict create setup {} hold {}]
foreach row $port_rows {
  lassign $row instance port direction setup hold state
  set bus $port
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $port -> bus bit
  set key [list $instance $bus]
  if {![dict exists $buses $key]} {
    dict set buses $key [list $direction $state]
  } elseif {[lindex [dict get $buses $key] 1] ne $state} {
    dict set buses $key [list $direction mixed]
  }
  foreach side {setup hold} {
    set slack [set $side]
    if {$slack ne "" && (![dict exists $worst $side $key] || $slack < [lindex [dict get $worst $side $key] 0])} {
      dict set worst $side $key [list $slack $bit]
    }
  }
}
set channel [open $out_dir/ports.rpt w]
set header [format "%-8s %-12s %-6s %-9s %16s %16s" instance port dir state "setup ns (bit)" "hold ns (bit)"]
puts $channel "partition port slack at $corner, worst bit of each bus"
puts $channel $header
puts "flat: partition port slack at $corner, worst bit of each bus"
puts "flat: $header"
dict for {key kind} $buses {
  set fields [concat $key $kind]
  foreach side {setup hold} {
    if {[dict exists $worst $side $key]} {
      lassign [dict get $worst $side $key] slack bit
      lappend fields [format "%.3f%s" $slack [expr {$bit eq "" ? "" : " ($bit)"}]]
    } else {
      lappend fields -
    }
  }
  set line [format "%-8s %-12s %-6s %-9s %16s %16s" {*}$fields]
  puts $channel $line
  puts "flat: $line"
}
close $channel

# verdict of the corner
lassign $all(max) setup_worst setup_misses setup_ends
lassign $all(min) hold_worst hold_misses hold_ends
puts [format "flat: %s setup worst %.3f ns, %d of %d endpoints below zero" $corner $setup_worst $setup_misses $setup_ends]
puts [format "flat: %s hold worst %.3f ns, %d of %d endpoints below zero" $corner $hold_worst $hold_misses $hold_ends]
set problems {}
if {$setup_misses > 0} {
  lappend problems "$setup_misses setup endpoints below zero"
}
if {$hold_misses > 0} {
  lappend problems "$hold_misses hold endpoints below zero"
}
if {[llength $untimed] > 0} {
  lappend problems "[llength $untimed] partition ports without a timed path, such as [lrange $untimed 0 3]"
}
if {[llength $problems] > 0} {
  puts "FAIL flat timing at $corner: [join $problems {, }]"
  exit 1
}
puts "PASS flat timing at $corner"
