proc partition_of_port {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[regexp {^u_part([0-3])$} [[$iterm getInst] getName] -> index]} {
        return $index
      }
    }
  }
  return -1
}

# pass-through bus at the outer partitions' pin heights
foreach in_port [flow::bus_ports pt_in] out_port [flow::bus_ports pt_out] {
  set y_in [partition_pin_y u_part0 $in_port]
  set y_out [partition_pin_y u_part3 $out_port]
  flow::take_track met3 west $y_in
  flow::take_track met3 east $y_out
  flow::put_pin $in_port west met3 $y_in
  flow::put_pin $out_port east met3 $y_out
}

# resolved output beside the merger's output register
set result_ports [concat res_valid res_first res_last res_ready \
  [flow::bus_ports res_tile] [flow::bus_ports res_data]]
flow::spread_pins $result_ports east met3 [expr {$part_top - $output_strip}] [expr {$part_top - 4}]

# link and clocks in the middle of the north edge, register port between
# the first two partitions
for {set index 0} {$index < 4} {incr index} {
  set part_centre($index) [expr {$part_x0 + $index * $part_pitch + $part_width / 2.0}]
}
set centre [expr {$die_width / 2.0}]
flow::spread_pins [concat rst_n clk prim_valid prim_sot prim_ready [flow::bus_ports prim_data] \
  scan_mode scan_en] north met2 [expr {$centre - 160}] [expr {$centre + 160}]
flow::spread_pins [concat cfg_rst_n cfg_clk cfg_req cfg_we cfg_ack [flow::bus_ports cfg_addr] \
  [flow::bus_ports cfg_wdata] [flow::bus_ports cfg_rdata]] \
  north met2 [expr {$part_centre(0) + 100}] [expr {$part_centre(1) - 100}]

# each partition's scan chains over the partition
set top_chains {}
for {set index 0} {$index < 4} {incr index} {
  set chain_ports($index) {}
}
foreach in_port [flow::bus_ports scan_in] out_port [flow::bus_ports scan_out] {
  set index [partition_of_port $in_port]
  if {$index < 0} {
    lappend top_chains [list $in_port $out_port]
  } else {
    lappend chain_ports($index) $in_port $out_port
  }
}
for {set index 0} {$index < 4} {incr index} {
  if {[llength $chain_ports($index)] != 16} {
    flow::fail "partition $index has [llength $chain_ports($index)] scan ports, not 16"
  }
  flow::spread_pins $chain_ports($index) north met2 \
    [expr {$part_centre($index) - 60}] [expr {$part_centre($index) + 60}]
}

# The top's own chains are stitched in columns across the die, so each
# clk chain's ports sit over its column. The register port chain's ports
# sit by the register port.
set port_chain [dict get $scan_clocks clk]
set column 0
set column_count [expr {[llength $top_chains] - 1}]
foreach pair $top_chains {
  if {[lindex $pair 0] eq [format $scan_in_format $port_chain]} {
    set x [expr {$part_centre(1) - 80}]
  } else {
    set x [expr {$edge_x + ($column + 0.5) * ($core_x1 - $edge_x) / $column_count}]
    incr column
  }
  flow::spread_pins $pair north met2 [expr {$x - 10}] [expr {$x + 10}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  flow::fail "ports without a pin: $unplaced"
}
