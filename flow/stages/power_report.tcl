source [file join [file dirname [info script]] .. lib flow.tcl]

set stage [flow::env POWER_STAGE]
set activity_file [flow::env POWER_ACTIVITY]
set out_dir [file normalize [flow::env POWER_DIR]]
set min_share [flow::env POWER_MIN_SHARE 95]
flow::start power_$stage

# activity
if {![file exists $activity_file] || [file size $activity_file] == 0} {
  flow::fail "power: activity $activity_file is missing or empty"
}
set channel [open $activity_file]
set activity_lines [split [string trim [read $channel]] \n]
close $channel
set duration_ns ""
set activity {}
foreach line $activity_lines {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "# duration_ns"} {
    set duration_ns [lindex $fields 1]
  } elseif {[lindex $fields 0] eq "net"} {
    continue
  } elseif {[llength $fields] == 5 && [string is double -strict [lindex $fields 2]] \
      && [string is double -strict [lindex $fields 3]]} {
    lappend activity [lrange $fields 0 3]
  } else {
    flow::fail "power: $activity_file: unreadable line '$line'"
  }
}
if {$duration_ns eq "" || [llength $activity] == 0} {
  flow::fail "power: $activity_file records no duration or no net"
}

# design at the typical corner
flow::read_kit {tt}
set db [flow::results $stage.odb]
if {![file exists $db]} {
  flow::fail "power: database $db is missing"
}
read_db $db
read_sdc [flow::path $sdc_file]
if {$stage ne "2_place"} {
  set_propagated_clock [all_clocks]
}
set corner [sta::find_corner tt]

# parasitics
if {$stage in {2_place 3_cts}} {
  source $flow::platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set flow::estimate_corner tt
  flow::hook estimate 0
  estimate_parasitics -placement
  set parasitics "placement estimate, nominal rules"
} else {
  flow::extract tt
  set parasitics "extraction, nominal rules"
}

# The simulation gives the activity of nets. Each net's toggle rate and
# duty go to every pin on it, and the input ports get their own.
set annotated 0
set missing_nets 0
foreach row $activity {
  lassign $row name toggles density duty
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    incr missing_nets
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated [llength $pins]
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

# annotation share over every cell pin on a net, as sign-off counts it
set pin_count 0
foreach net [get_nets *] {
  incr pin_count [llength [get_pins -quiet -of_objects $net]]
}
file mkdir $out_dir
report_activity_annotation -report_unannotated > [file join $out_dir annotation.txt]
set share [expr {$pin_count > 0 ? 100.0 * $annotated / $pin_count : 0.0}]
set share_text [format "%.2f %% of %d cell pins (%d nets of the activity not in the design)" \
  $share $pin_count $missing_nets]
puts "power: annotated $share_text"
if {$annotated > $pin_count} {
  flow::fail "power: $annotated pins annotated of $pin_count, a net was counted twice"
}
if {$share < $min_share} {
  flow::fail "power: activity covers $share_text, under $min_share %"
}

# cell kinds by master
set buffer_pattern {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|bufinv|inv|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|dlybuf[0-9a-z]*)_[0-9]+$}
set gate_pattern {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$}
set flop_pattern {^sky130_fd_sc_hd__(s?e?df[a-z]+|dl[rx][a-z]+)_[0-9]+$}
set physical_pattern {^sky130_fd_sc_hd__(diode|decap|fill|tapvpwrvgnd|tapvgnd|tap)[a-z0-9]*(_[0-9]+)?$}
set router_names {^(rebuffer|split|wire|max_cap|max_length|load_slew|antbuf|antload|repeater|fanout)[0-9]+$}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc leaf_name {name} {
  return [lindex [split $name /.] end]
}

set masters [dict create]
foreach inst [get_cells *] {
  dict set masters [get_full_name $inst] [get_property $inst ref_name]
}

# clock network, from each clock's sources through buffers, inverters and
# clock gates to the clock pins they reach
set clock_cells [dict create]
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach net [get_nets -quiet -of_objects $source] {
      lappend front $net
    }
  }
}
set seen_nets [dict create]
while {[llength $front] > 0} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  set key [get_full_name $net]
  if {[dict exists $seen_nets $key]} {
    continue
  }
  dict set seen_nets $key 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set inst [get_cells -of_objects $pin]
    set master [dict get $masters [get_full_name $inst]]
    if {![regexp $buffer_pattern $master] && ![regexp $gate_pattern $master]} {
      continue
    }
    dict set clock_cells [get_full_name $inst] 1
    foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
      foreach next [get_nets -quiet -of_objects $output] {
        lappend front $next
      }
    }
  }
}

# class of each cell
set classes {clock_tree clock_gate flop port_buffer hold_cell repair_buffer spare logic physical macro}
set class_of [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [dict get $masters $name]
  set leaf [leaf_name [plain_name $inst]]
  if {![string match sky130_fd_sc_hd__* $master]} {
    set class macro
  } elseif {[regexp $physical_pattern $master]} {
    set class physical
  } elseif {[string match spare_* $leaf]} {
    set class spare
  } elseif {[regexp $gate_pattern $master]} {
    set class clock_gate
  } elseif {[dict exists $clock_cells $name]} {
    set class clock_tree
  } elseif {[regexp $flop_pattern $master]} {
    set class flop
  } elseif {[regexp $buffer_pattern $master] && [regexp {^(input|output)[0-9]+$} $leaf]} {
    set class port_buffer
  } elseif {[regexp $buffer_pattern $master] && [regexp {^hold[0-9]+$} $leaf]} {
    set class hold_cell
  } elseif {[regexp $buffer_pattern $master] && [regexp $router_names $leaf]} {
    set class repair_buffer
  } else {
    set class logic
  }
  dict set class_of $name $class
}

# Unit of each cell: the first level of its hierarchical name. A cell
# without one takes the unit that most of its loads have, then that of
# its drivers, so that repair buffers and flattened logic land in the unit
# they serve.
set unit_of [dict create]
set loads [dict create]
set drivers [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set plain [plain_name $inst]
  set class [dict get $class_of $name]
  if {$class eq "clock_tree"} {
    dict set unit_of $name "(clock tree)"
  } elseif {$class eq "spare"} {
    dict set unit_of $name "(spares)"
  } elseif {$class eq "physical"} {
    dict set unit_of $name "(physical)"
  } elseif {$class eq "macro"} {
    dict set unit_of $name "(macros)"
  } elseif {[regexp {^([^/.]+)[/.]} $plain -> first]} {
    dict set unit_of $name $first
  }
  if {$class in {clock_tree spare physical macro}} {
    continue
  }
  set load_list {}
  foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    foreach net [get_nets -quiet -of_objects $output] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend load_list [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  dict set loads $name $load_list
  set driver_list {}
  foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
    foreach net [get_nets -quiet -of_objects $input] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
        lappend driver_list [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  dict set drivers $name $driver_list
}

proc spread_units {neighbours} {
  global unit_of
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name list} $neighbours {
      if {[dict exists $unit_of $name]} {
        continue
      }
      set votes [dict create]
      foreach other $list {
        if {[dict exists $unit_of $other] && ![string match (*) [dict get $unit_of $other]]} {
          dict incr votes [dict get $unit_of $other]
        }
      }
      if {[dict size $votes] == 0} {
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
      dict set unit_of $name $best
      set changed 1
    }
  }
}
spread_units $loads
spread_units $drivers

# power of each cell
set out [open [file join $out_dir instances.tsv] w]
puts $out "instance\tcell\tclass\tunit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set class_sum [dict create]
set unit_sum [dict create]
set sum {0 0 0 0}
set macro_sum {0 0 0 0}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set class [dict get $class_of $name]
  set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "(top)"}]
  set power {}
  foreach value [sta::instance_power $inst $corner] {
    lappend power [expr {$value * 1e3}]
  }
  puts $out [join [list [plain_name $inst] [dict get $masters $name] $class $unit \
    {*}[lmap value $power {format %.6e $value}]] \t]
  foreach {table key} [list class_sum $class unit_sum $unit] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key {0 0 0 0 0}
    }
    set row [dict get [set $table] $key]
    dict set $table $key [list [expr {[lindex $row 0] + 1}] {*}[lmap a [lrange $row 1 end] b $power {expr {$a + $b}}]]
  }
  if {$class eq "macro"} {
    set macro_sum [lmap a $macro_sum b $power {expr {$a + $b}}]
  } else {
    set sum [lmap a $sum b $power {expr {$a + $b}}]
  }
}
close $out

# The design's own total is compared with the sum of the cells, so that a
# cell left out of the tables shows.
set design [sta::design_power $corner]
set design_total [expr {[lindex $design 3] * 1e3}]
set cell_total [expr {[lindex $sum 3] + [lindex $macro_sum 3]}]
if {abs($design_total - $cell_total) > 1e-6 + 1e-4 * abs($design_total)} {
  flow::fail [format "power: the cells add up to %.6f mW, the design to %.6f mW" $cell_total $design_total]
}

# tables
set total [lindex $sum 3]
proc write_table {file heading order sums total} {
  set channel [open $file w]
  puts $channel "$heading\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct"
  foreach key $order {
    if {![dict exists $sums $key]} {
      continue
    }
    lassign [dict get $sums $key] cells internal switching leakage sum
    set share [expr {$key in {macro (macros)} || $total == 0 ? "" : [format %.2f [expr {100.0 * $sum / $total}]]}]
    puts $channel [format "%s\t%d\t%.4f\t%.4f\t%.6f\t%.4f\t%s" $key $cells $internal $switching $leakage $sum $share]
  }
  close $channel
}
write_table [file join $out_dir power.tsv] class $classes $class_sum $total
set unit_order [lsort -stride 2 -index 1 -real -decreasing [dict map {key row} $unit_sum {lindex $row 4}]]
write_table [file join $out_dir units.tsv] unit [dict keys $unit_order] $unit_sum $total

set summary [open [file join $out_dir summary.tsv] w]
puts $summary "figure\tvalue"
foreach {figure value} [list block [flow::env FLOW_BLOCK] stage $stage parasitics $parasitics \
    corner tt_025C_1v80 activity [file normalize $activity_file] duration_ns $duration_ns \
    annotated_pct [format %.2f $share] annotated_pins $annotated cell_pins $pin_count \
    total_mw [format %.4f $total] internal_mw [format %.4f [lindex $sum 0]] \
    switching_mw [format %.4f [lindex $sum 1]] leakage_mw [format %.6f [lindex $sum 2]] \
    macro_mw [format %.4f [lindex $macro_sum 3]]] {
  puts $summary "$figure\t$value"
}
close $summary

proc text_table {channel file} {
  set source [open $file]
  set rows [lmap line [split [string trimright [read $source] \n] \n] {split $line \t}]
  close $source
  foreach row $rows {
    puts $channel [format "  %-24s %7s %11s %11s %11s %10s %7s" {*}$row]
  }
}
set text [open [file join $out_dir power.txt] w]
puts $text "[flow::env FLOW_BLOCK] $stage at tt_025C_1v80, $parasitics"
puts $text "activity: [file tail $activity_file], $duration_ns ns, annotated $share_text"
puts $text [format "total %.4f mW (internal %.4f, switching %.4f, leakage %.6f), macros %.4f mW" \
  $total {*}[lrange $sum 0 2] [lindex $macro_sum 3]]
puts $text "\nby class"
text_table $text [file join $out_dir power.tsv]
puts $text "\nby unit"
text_table $text [file join $out_dir units.tsv]
close $text
puts [format "power: %s %s total %.4f mW, macros %.4f mW" [flow::env FLOW_BLOCK] $stage $total [lindex $macro_sum 3]]
