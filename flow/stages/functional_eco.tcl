source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start 4_eco

# start database: the routed top of the frozen release, before fill
set ::clock_tree_built 1
flow::read_kit
set start_db [flow::path $eco_start]
if {![file exists $start_db]} {
  flow::fail "start database $start_db is missing"
}
read_db $start_db
flow::read_constraints
flow::set_rc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
flow::hook eco
foreach corner $corners {
  read_spef -corner $corner [flow::path [string map [list CORNER $corner] $eco_start_spef]]
}

set db [ord::get_db]
set block [ord::get_db_block]
flow::block_file eco
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir [flow::results eco]

# The routers move the wires of other nets to make way, and a clock net
# of the start design that moved would shift the clock arrivals at the
# partitions and their boundary registers. Every clock net keeps its wires,
# unless the patch adds a pin to it.
set held_clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr held_clocks
  }
}
puts "eco: $held_clocks clock nets held as routed"

proc join_net {iterm net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
}

# the router follows every edit from here to the end of the incremental route
flow::route_setup
global_route -start_incremental

proc plain {name} {
  return [string map {\\ {}} $name]
}

# New names are stored as the netlist reader stores escaped ones.
proc stored {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set start_cells [dict create]
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [plain [$inst getName]] $inst
  dict set start_state [plain [$inst getName]] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: start database has [dict size $start_cells] cells"

proc find_cell {name} {
  if {[dict exists $::start_cells $name]} {
    return [dict get $::start_cells $name]
  }
  if {[dict exists $::new_cells $name]} {
    return [dict get $::new_cells $name]
  }
  flow::fail "cell $name is neither in the start database nor new"
}

proc find_iterm {name pin} {
  set iterm [[find_cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    flow::fail "cell $name has no pin $pin"
  }
  return $iterm
}

# edits from the cone comparison
set channel [open [flow::path $eco_edits]]
set edits {}
foreach line [split [read $channel] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend edits $line
  }
}
close $channel
puts "eco: [llength $edits] edits from $eco_edits"

# new cells, flops as their scan twins
set new_cells [dict create]
set new_flops {}
foreach line $edits {
  lassign $line kind name master_name
  if {$kind ni {register gate}} {
    continue
  }
  if {$kind eq "register"} {
    set twin [flow::scan_twin $master_name]
    if {$twin ne ""} {
      set master_name $twin
    }
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow::fail "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [stored $name]]
  if {$inst eq "NULL"} {
    flow::fail "cell $name could not be made"
  }
  dict set new_cells $name $inst
  if {[flow::is_scan_flop $master_name]} {
    lappend new_flops $inst
  }
}
puts "eco: [dict size $new_cells] new cells, [llength $new_flops] of them scan flops"

# nets of the patch
set patch_nets [dict create]
proc patch_net {name} {
  if {![dict exists $::patch_nets $name]} {
    dict set ::patch_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::patch_nets $name]
}

# Each pin that an existing net feeds is noted with its reference and
# joined once the cells are placed, to the nearest net of that signal.
set pending {}
set reconnected {}
set touched [dict create]
foreach line $edits {
  set kind [lindex $line 0]
  if {$kind eq "drive"} {
    lassign $line - name pin net_name
    [find_iterm $name $pin] connect [patch_net $net_name]
    continue
  }
  if {$kind ni {pin reconnect}} {
    continue
  }
  set name [lindex $line 1]
  set pin [lindex $line 2]
  set reference [lrange $line 3 end]
  set iterm [find_iterm $name $pin]
  if {$kind eq "reconnect"} {
    set old_net [$iterm getNet]
    if {$old_net eq "NULL"} {
      flow::fail "$name/$pin to be reconnected has no net"
    }
    lappend reconnected [list $iterm $old_net]
    $iterm disconnect
  }
  if {[lindex $reference 0] eq "net"} {
    $iterm connect [patch_net [lindex $reference 1]]
  } else {
    lappend pending [list $iterm $reference]
  }
}
puts "eco: [llength $reconnected] start pins reconnected, [llength $pending] pins wait for a net of the start design"

# dead gates of the replaced cones
# A net that lost its last load takes its driver with it, and so on up the
# cone. Antenna diodes on such a net go too. Sequential cells, macros and
# nets on a port stay.
proc is_diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst {delays 0}} {
  set pattern [expr {$delays ? {__(buf|clkbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} : {__(buf|clkbuf)_[0-9]+$}}]
  return [regexp $pattern [[$inst getMaster] getName]]
}

proc signal_nets {root {delays 0}} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst $delays]} {
        set output [net_driver_of_inst $inst]
        if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
          lappend found $output
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc net_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}


# placement of the new cells
# Each new cell starts at the mean of the start cells and ports that it
# connects to, and then moves to the mean of all its neighbours a number of
# times. The unit's cells are held in eco_box, beside the merger's FIFO, and
# no new cell may enter eco_keep_out, the east strip, whose start cells are
# all locked and whose router tracks are taken.
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc reference_point {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    iterm {
      return [inst_point [find_cell $name]]
    }
    bterm {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        flow::fail "port $name is not in the design"
      }
      return [flow::bterm_center $bterm]
    }
  }
  return {}
}

set box_cells {}
dict for {name inst} $new_cells {
  set fixed($name) {}
  set moving($name) {}
  foreach pattern $eco_box_cells {
    if {[string match $pattern $name]} {
      lappend box_cells $name
      break
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [plain [[$other getInst] getName]]
      if {$other_name eq $name} {
        continue
      }
      if {[dict exists $new_cells $other_name]} {
        lappend moving($name) $other_name
      } else {
        lappend fixed($name) [inst_point [$other getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend fixed($name) [flow::bterm_center $bterm]
    }
  }
}
foreach entry $pending {
  lassign $entry iterm reference
  set name [plain [[$iterm getInst] getName]]
  if {![dict exists $new_cells $name]} {
    continue
  }
  # A flop on an existing clock gate goes to the flops of that gate, whose
  # leaf it joins, so that the leaf's net stays short.
  if {[lindex $reference 0] eq "clock_gate"} {
    set gate_net [[find_iterm [lindex $reference 1] [lindex $reference 2]] getNet]
    foreach member [signal_nets $gate_net] {
      foreach load [net_loads $member] {
        if {[[[$load getInst] getMaster] isSequential]} {
          lappend fixed($name) [inst_point [$load getInst]]
        }
      }
    }
    continue
  }
  if {[lindex $reference 0] eq "new_iterm"} {
    lappend moving($name) [lindex $reference 1]
    lappend moving([lindex $reference 1]) $name
  } else {
    set point [reference_point $reference]
    if {$point ne ""} {
      lappend fixed($name) $point
    }
  }
}

lassign [lmap value $eco_box {flow::dbu $value}] box_x0 box_y0 box_x1 box_y1
lassign [lmap value $eco_keep_out {flow::dbu $value}] out_x0 out_y0 out_x1 out_y1
proc clamp {name x y} {
  global box_x0 box_y0 box_x1 box_y1 out_x0 out_y0 out_x1 out_y1
  if {[lsearch -exact $::box_cells $name] >= 0} {
    set x [expr {min(max($x, $box_x0), $box_x1)}]
    set y [expr {min(max($y, $box_y0), $box_y1)}]
  } elseif {$x > $out_x0 && $x < $out_x1 && $y > $out_y0 && $y < $out_y1} {
    set x $out_x0
  }
  return [list $x $y]
}

foreach name [dict keys $new_cells] {
  if {[llength $fixed($name)] > 0} {
    set x 0.0
    set y 0.0
    foreach point $fixed($name) {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set where($name) [clamp $name [expr {$x / [llength $fixed($name)]}] [expr {$y / [llength $fixed($name)]}]]
  } else {
    set where($name) [clamp $name [expr {($box_x0 + $box_x1) / 2.0}] [expr {($box_y0 + $box_y1) / 2.0}]]
  }
}
for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach name [dict keys $new_cells] {
    set points $fixed($name)
    foreach other $moving($name) {
      lappend points $where($other)
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set next($name) [clamp $name [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  array set where [array get next]
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
dict for {name inst} $new_cells {
  lassign $where($name) x y
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# The grid's via stacks down to the rails leave met2 pads, and the check
# of placement takes a cell with long met1 shapes under one as blocked,
# which the legalizer does not. Each column of pads in the cleared area is
# kept free of new cells while they are legalized.
set columns [dict create]
lassign $eco_box x0 y0 x1 y1
set clear_box [list [expr {$x0 - $eco_clear_margin}] [expr {$y0 - $eco_clear_margin}] \
  [expr {$x1 + $eco_clear_margin}] [expr {$y1 + $eco_clear_margin}]]
lassign [lmap value $clear_box {flow::dbu $value}] cx0 cy0 cx1 cy1
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met2"} {
        continue
      }
      if {[$box xMax] > $cx0 && [$box xMin] < $cx1 && [$box yMax] > $cy0 && [$box yMin] < $cy1} {
        dict set columns [list [$box xMin] [$box xMax]] 1
      }
    }
  }
}
set keep_free {}
foreach column [dict keys $columns] {
  lassign $column x0 x1
  lappend keep_free [odb::dbBlockage_create $block [expr {$x0 - $site_width}] $cy0 [expr {$x1 + $site_width}] $cy1]
}
puts "eco: [llength $keep_free] columns of grid vias kept free of new cells"

# Clock wires stay as routed, so no new cell goes under their li1 or met1.
set area_file [flow::results eco/clear_box.txt]
set channel [open $area_file w]
puts $channel "$cx0 $cy0 $cx1 $cy1"
close $channel
set clock_file [flow::results eco/clock_wires.txt]
exec python3 [flow::path scripts/eco_box_nets.py] clock-wires [flow::path $eco_start_def] $area_file $clock_file
set channel [open $clock_file]
set clock_wires 0
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] == 4} {
    lappend keep_free [odb::dbBlockage_create $block {*}[lmap value $line {expr {int($value)}}]]
    incr clock_wires
  }
}
close $channel
puts "eco: $clock_wires clock wires kept free of new cells"

# The new cells are spread by the global placer from these starts, with
# every start cell locked and the unit's cells fenced in its box, and then
# legalized.
set unit [odb::dbRegion_create $block eco1_unit]
odb::dbBox_create $unit $box_x0 $box_y0 $box_x1 $box_y1
set unit_group [odb::dbGroup_create $unit eco1_unit]
foreach name $box_cells {
  $unit_group addInst [dict get $new_cells $name]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [plain [$inst getName]]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set start_places [dict create]
foreach inst $locked {
  dict set start_places [$inst getName] [$inst getLocation]
}
global_placement -incremental -density $eco_density -keep_resize_below_overflow 0
dict for {name inst} $new_cells {
  lassign [$inst getLocation] x y
  lassign [clamp $name $x $y] cx cy
  if {$cx != $x || $cy != $y} {
    $inst setLocation [expr {int($cx)}] [expr {int($cy)}]
  }
}
dict for {name inst} $new_cells {
  set where($name) [$inst getLocation]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set shifted 0
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $start_places [$inst getName]]} {
    incr shifted
  }
  $inst setPlacementStatus PLACED
}
if {$shifted > 0} {
  flow::fail "placement of the patch moved $shifted start cells"
}
set moved 0
dict for {name inst} $new_cells {
  lassign [$inst getLocation] x y
  lassign $where($name) wx wy
  set moved [expr {max($moved, abs($x - $wx) + abs($y - $wy))}]
}
puts [format "eco: new cells legalized, largest move %.1f um from the spread places" [flow::um $moved]]


# nets of the start design for the waiting pins
# A signal may reach many places through buffers. A pin joins the net of
# that signal whose driver is nearest, among those with fewer than
# eco_max_loads loads. A clock pin joins the nearest leaf of its tree that
# drives no buffer, no macro and no boundary register group, so that the
# tuned branches to the partitions keep their loads.



proc serves_boundary {net} {
  set driver [net_driver $net]
  if {$driver ne "" && [regexp $::eco_boundary_pattern [plain [[$driver getInst] getName]]]} {
    return 1
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [[$inst getMaster] isBlock] || [regexp $::eco_boundary_pattern [plain [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

proc nearest_net {nets point limit} {
  set best ""
  set best_distance 0
  foreach net $nets {
    set loads [net_loads $net]
    if {[llength $loads] >= $limit} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
      set spot [inst_point [$driver getInst]]
    } elseif {[llength [$net getBTerms]] > 0} {
      set spot [flow::bterm_center [lindex [$net getBTerms] 0]]
    } else {
      continue
    }
    set distance [expr {abs([lindex $spot 0] - [lindex $point 0]) + abs([lindex $spot 1] - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc clock_leaf {root point {limit ""}} {
  if {$limit eq ""} {
    set limit $::eco_max_clock_loads
  }
  if {![info exists ::clock_leaves($root)]} {
    set leaves {}
    foreach net [signal_nets [$::block findNet $root]] {
      if {![serves_boundary $net] && [llength [net_loads $net]] > 0} {
        lappend leaves $net
      }
    }
    if {[llength $leaves] == 0} {
      flow::fail "clock $root has no leaf that serves no boundary register group"
    }
    set ::clock_leaves($root) $leaves
    puts "eco: [llength $leaves] leaves of $root may take new clock pins"
  }
  set leaf ""
  set best 0
  foreach net $::clock_leaves($root) {
    if {[llength [net_loads $net]] >= $limit} {
      continue
    }
    set x 0.0
    set y 0.0
    set loads [net_loads $net]
    foreach iterm $loads {
      lassign [inst_point [$iterm getInst]] lx ly
      set x [expr {$x + $lx}]
      set y [expr {$y + $ly}]
    }
    set distance [expr {abs($x / [llength $loads] - [lindex $point 0]) + abs($y / [llength $loads] - [lindex $point 1])}]
    if {$leaf eq "" || $distance < $best} {
      set leaf $net
      set best $distance
    }
  }
  if {$leaf eq ""} {
    flow::fail "every leaf of $root has $limit loads"
  }
  return $leaf
}

# A new clock gate and the clock buffer under it add eco_gate_delay at the
# slow corner, so the gate takes its clock from a net of the tree that
# arrives that much ahead of the registers' median arrival, and whose
# whole subtree serves no boundary register group. Arrivals are those of
# the start design's own extraction.
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc subtree_serves_boundary {net} {
  foreach member [signal_nets $net] {
    if {[serves_boundary_leaf $member]} {
      return 1
    }
  }
  return 0
}

proc serves_boundary_leaf {net} {
  set driver [net_driver $net]
  if {$driver ne "" && [regexp $::eco_boundary_pattern [plain [[$driver getInst] getName]]]} {
    return 1
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp $::eco_boundary_pattern [plain [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

proc clock_branch {root point} {
  if {![info exists ::clock_branches($root)]} {
    set arrivals {}
    foreach net [signal_nets [$::block findNet $root]] {
      foreach iterm [net_loads $net] {
        if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend arrivals [get_property [iterm_pin $iterm] arrival_max_rise]
        }
      }
    }
    set arrivals [lsort -real $arrivals]
    set ::clock_median($root) [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set branches {}
    foreach net [signal_nets [$::block findNet $root]] {
      set driver [net_driver $net]
      if {$driver eq "" || [subtree_serves_boundary $net]} {
        continue
      }
      set arrival [get_property [iterm_pin $driver] arrival_max_rise]
      lappend branches [list $net $arrival]
    }
    set ::clock_branches($root) $branches
    puts [format "eco: median clock arrival of %s %.3f ns, %d tree nets serve no boundary group" $root $::clock_median($root) [llength $branches]]
  }
  set target [expr {$::clock_median($root) - $::eco_gate_delay}]
  set best ""
  set best_cost 0
  foreach entry $::clock_branches($root) {
    lassign $entry net arrival
    if {[llength [net_loads $net]] >= $::eco_max_clock_loads} {
      continue
    }
    lassign [inst_point [[net_driver $net] getInst]] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    # A branch across the die slows the leaf's own gates with its wire.
    if {[info exists ::eco_branch_reach] && $distance > [flow::dbu $::eco_branch_reach]} {
      continue
    }
    # 0.1 ns of arrival weighs as 0.5 mm of wire
    set cost [expr {abs($arrival - $target) * 5e6 + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    flow::fail "no net of the $root tree can take a new clock gate"
  }
  return $best
}

# a port whose net feeds no cell gets an input buffer of its own
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow::fail "port $name is not in the design"
  }
  set net [$bterm getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [net_driver_of_inst [[lindex $loads 0] getInst]]
  }
  if {[llength $loads] > 0} {
    return $net
  }
  set master [$::db findMaster $::eco_input_buffer]
  set buffer [odb::dbInst_create $::block $master "eco1_input_[regsub -all {\W} $name _]"]
  dict set ::new_cells [plain [$buffer getName]] $buffer
  lassign [flow::bterm_center $bterm] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $::block "eco1_input_[regsub -all {\W} $name _]_net"]
  [$buffer findITerm X] connect $output
  lappend ::legalize_again $buffer
  return $output
}

set legalize_again {}
set ties 0
foreach entry $pending {
  lassign $entry iterm reference
  set point [inst_point [$iterm getInst]]
  lassign $reference kind name pin
  switch -- $kind {
    const {
      set master [$db findMaster sky130_fd_sc_hd__conb_1]
      set tie [odb::dbInst_create $block $master "eco1_tie$ties"]
      dict set new_cells [plain [$tie getName]] $tie
      $tie setLocation {*}[[$iterm getInst] getLocation]
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block "eco1_tie${ties}_net"]
      [$tie findITerm [expr {$name eq "1" ? "HI" : "LO"}]] connect $net
      lappend legalize_again $tie
      incr ties
    }
    iterm {
      set root [[find_iterm $name $pin] getNet]
      if {$root eq "NULL"} {
        flow::fail "$name/$pin has no net in the start design"
      }
      set net [nearest_net [signal_nets $root] $point $eco_max_loads]
      if {$net eq ""} {
        set net $root
      }
    }
    new_iterm {
      set source [find_iterm $name $pin]
      set net [$source getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_[regsub -all {\W} $name _]_[string tolower $pin]"]
        $source connect $net
      }
    }
    bterm {
      set root [port_net $name]
      set net [nearest_net [signal_nets $root] $point $eco_max_loads]
      if {$net eq ""} {
        set net $root
      }
    }
    clock_root {
      if {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} {
        set net [clock_branch $name $point]
      } else {
        set net [clock_leaf $name $point]
      }
    }
    clock_gate {
      set gate_net [[find_iterm $name $pin] getNet]
      if {$gate_net eq "NULL"} {
        flow::fail "clock gate $name drives no net"
      }
      set net [clock_leaf [$gate_net getName] $point $eco_max_gated_loads]
    }
    default {
      flow::fail "unknown reference $reference"
    }
  }
  join_net $iterm $net
  dict set touched [$net getName] $net
}
puts "eco: [llength $pending] pins joined to nets of the start design, $ties ties"

# clock buffers of the new flops
# A new clock gate drives its flops through clock buffers of its own, each
# for a cluster of at most eco_leaf_size flops cut by place, so that every
# clock pin keeps its slew.
proc split_by_place {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [inst_point [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set ordered [lsort -real -index 0 [lmap iterm $iterms {list [lindex [inst_point [$iterm getInst]] $index] $iterm}]]
  set half [expr {[llength $ordered] / 2}]
  set low [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $ordered $half end] {lindex $entry 1}]
  return [concat [split_by_place $low $size] [split_by_place $high $size]]
}

set clock_buffers 0
set clock_master [$db findMaster $eco_clock_buffer]
set split_nets [dict create]
dict for {name inst} $new_cells {
  if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      dict set split_nets [$net getName] $net
    }
  }
}
dict for {net_name net} $split_nets {
  set gate [net_driver $net]
  set loads {}
  foreach iterm [net_loads $net] {
    if {[dict exists $new_cells [plain [[$iterm getInst] getName]]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  foreach group [split_by_place $loads $eco_leaf_size] {
    set buffer_name "eco1_clock_buffer$clock_buffers"
    set buffer [odb::dbInst_create $block $clock_master $buffer_name]
    dict set new_cells $buffer_name $buffer
    # Beside the gate, whose drive is sized for a short net: on a long one
    # repair put a buffer between them, which made the flops late.
    lassign [inst_point [$gate getInst]] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend legalize_again $buffer
    set output [odb::dbNet_create $block "${buffer_name}_net"]
    join_net [$buffer findITerm A] $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    dict set touched [$output getName] $output
    incr clock_buffers
  }
  dict set touched $net_name $net
}
puts "eco: $clock_buffers clock buffers for the new flops"

# dead gates, once every new pin has its net
set removed {}
set removed_nets {}
set queue {}
foreach entry $reconnected {
  lappend queue [[lindex $entry 1] getName]
}
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    dict set touched [$net getName] $net
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set touched [$net getName] $net
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      lappend removed [plain [[$iterm getInst] getName]]
      dict unset start_cells [plain [[$iterm getInst] getName]]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lappend removed [plain [$inst getName]]
  dict unset start_cells [plain [$inst getName]]
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  dict set removed_nets [plain [$net getName]] 1
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}
puts "eco: [llength $removed] cells of the replaced cones removed"
set channel [open [flow::results eco/removed.txt] w]
puts $channel [join [lsort $removed] \n]
close $channel

# scan
# A new flop takes the scan enable of the nearest start flop. The new flops
# of each clock go, in one run ordered by place, into the existing chains
# of that clock that have room, ahead of the chain flop nearest to the run's
# first flop, so that the scan ports and the chains' ends stay as they are.
proc nearest_flop {point flops} {
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign [inst_point $flop] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

set start_flops {}
foreach flop [flow::scan_flops] {
  if {![dict exists $new_cells [plain [$flop getName]]]} {
    lappend start_flops $flop
  }
}
foreach flop $new_flops {
  set neighbour [nearest_flop [inst_point $flop] $start_flops]
  set net [[$neighbour findITerm SCE] getNet]
  join_net [$flop findITerm SCE] $net
  dict set touched [$net getName] $net
}

# the chains as stitched: from each scan input, through buffers, to the
# next flop's SCD
proc scan_successor {net} {
  foreach candidate [signal_nets $net 1] {
    foreach iterm [net_loads $candidate] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
    }
  }
  return ""
}

set chains {}
for {set chain 0} {[$block findBTerm [format $scan_in_format $chain]] ne "NULL"} {incr chain} {
  set net [[$block findBTerm [format $scan_in_format $chain]] getNet]
  set members {}
  while {[set scd [scan_successor $net]] ne ""} {
    set flop [$scd getInst]
    if {[dict exists $new_cells [plain [$flop getName]]]} {
      break
    }
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {[llength $members] == 0} {
    continue
  }
  lappend chains [list $chain [flow::clock_root [lindex $members 0]] $members]
}
puts "eco: chains as found: [join [lmap entry $chains {format %d:%s:%d {*}[lrange $entry 0 1] [llength [lindex $entry 2]]}] { }]"

set by_clock [dict create]
foreach flop $new_flops {
  dict lappend by_clock [flow::clock_root $flop] $flop
}
set band_height [expr {2 * $row_height}]
dict for {clock flops} $by_clock {
  set candidates {}
  foreach entry $chains {
    lassign $entry chain chain_clock members
    if {$chain_clock eq $clock && [llength $members] < $scan_max_length} {
      lappend candidates $entry
    }
  }
  if {[llength $candidates] == 0} {
    flow::fail "no chain of $clock has room for [llength $flops] new flops"
  }
  set ordered [flow::scan_order $flops $band_height [lindex [flow::inst_center [lindex $flops 0]] 1]]

  # chains nearest to the run first
  set ranked {}
  foreach entry $candidates {
    set near [nearest_flop [inst_point [lindex $ordered 0]] [lindex $entry 2]]
    lassign [inst_point $near] x y
    lassign [inst_point [lindex $ordered 0]] fx fy
    lappend ranked [list [expr {abs($x - $fx) + abs($y - $fy)}] $entry]
  }
  set ranked [lsort -real -index 0 $ranked]
  foreach item $ranked {
    if {[llength $ordered] == 0} {
      break
    }
    lassign [lindex $item 1] chain chain_clock members
    set room [expr {$scan_max_length - [llength $members]}]
    set run [lrange $ordered 0 [expr {$room - 1}]]
    set ordered [lrange $ordered $room end]
    set successor [nearest_flop [inst_point [lindex $run 0]] $members]
    set successor_scd [$successor findITerm SCD]
    set net [$successor_scd getNet]
    $successor_scd disconnect
    dict set touched [$net getName] $net
    foreach flop $run {
      [$flop findITerm SCD] connect $net
      set net [flow::q_net $flop]
      dict set touched [$net getName] $net
    }
    $successor_scd connect $net
    puts "eco: chain $chain of $clock takes [llength $run] new flops ahead of [plain [$successor getName]], [expr {[llength $members] + [llength $run]}] flops"
  }
  if {[llength $ordered] > 0} {
    flow::fail "[llength $ordered] new flops of $clock find no chain with room"
  }
}

# the chains once more, in the form of the stitching report
set lengths {}
set total 0
for {set chain 0} {[$block findBTerm [format $scan_in_format $chain]] ne "NULL"} {incr chain} {
  set net [[$block findBTerm [format $scan_in_format $chain]] getNet]
  set count 0
  while {[set scd [scan_successor $net]] ne ""} {
    incr count
    if {$count > 2 * $scan_max_length} {
      flow::fail "chain $chain does not end"
    }
    set net [[[$scd getInst] findITerm Q] getNet]
  }
  if {$count > $scan_max_length} {
    flow::fail "chain $chain holds $count flops, limit $scan_max_length"
  }
  lappend lengths "$chain:$count"
  incr total $count
}
puts "flow: stitched $total flops into [llength $lengths] chains ([join $lengths { }])"

if {[llength $legalize_again] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $legalize_again $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

foreach blockage $keep_free {
  odb::dbBlockage_destroy $blockage
}

# Routed li1 and met1 wires of other nets that run over a new cell are
# taken up and laid again with the patch. Clock wires stay: a new cell over
# one is legalized again with that wire kept free, a few times at most.
proc wires_over_new_cells {} {
  set box_file [flow::results eco/new_cells.txt]
  set channel [open $box_file w]
  set margin [flow::dbu 0.1]
  dict for {name inst} $::new_cells {
    set box [$inst getBBox]
    puts $channel "[expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]"
  }
  close $channel
  set crossing_file [flow::results eco/crossing_nets.txt]
  exec python3 [flow::path scripts/eco_box_nets.py] nets [flow::path $::eco_start_def] $box_file $crossing_file
  set channel [open $crossing_file.clock]
  set clock_boxes {}
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] == 4} {
      lappend clock_boxes [lmap value $line {expr {int($value)}}]
    }
  }
  close $channel
  return [list $crossing_file $clock_boxes]
}

for {set pass 0} {1} {incr pass} {
  lassign [wires_over_new_cells] crossing_file clock_boxes
  if {[llength $clock_boxes] == 0} {
    break
  }
  if {$pass == 4} {
    flow::fail "new cells still lie over [llength $clock_boxes] clock wires"
  }
  set blockages {}
  set again {}
  foreach box $clock_boxes {
    lassign $box x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    dict for {name inst} $new_cells {
      set cell [$inst getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        dict set again $name $inst
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $again [plain [$inst getName]]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  puts "eco: [dict size $again] new cells moved off [llength $clock_boxes] clock wires"
}

set channel [open $crossing_file]
set crossing 0
foreach name [split [string trim [read $channel]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [plain $name]]
  }
  # a net of a removed cone went with its wires
  if {$net eq "NULL" && [dict exists $removed_nets [plain $name]]} {
    puts "eco: net $name over a new cell was removed with its cone"
    continue
  }
  if {$net eq "NULL"} {
    flow::fail "net $name over a new cell is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched [$net getName] $net
  incr crossing
}
close $channel
puts "eco: wires of $crossing nets over new cells taken up"
foreach name [dict keys $new_cells] {
  set inst [dict get $new_cells $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
flow::save 4_eco_edit
check_placement -verbose

# first route of the patch
# Wires of every net whose pins changed are taken out, and the router lays
# them again with the rest of the design held.
set rerouted [dict create]
dict for {name net} $touched {
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted $name 1
}
puts "eco: [dict size $touched] nets routed for the patch"
global_route -end_incremental -congestion_report_file [flow::report_file 4_eco_patch.congestion.rpt]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [flow::report_file 4_eco.drc.rpt]
for {set pass 0} {$pass < 3 && [check_antennas -report_file [flow::report_file 4_eco.antenna.rpt]] > 0} {incr pass} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [flow::report_file 4_eco.drc.rpt]
}

# Repair left some new gates of one drive above the slew margin on a short
# net (a nor4_1 at 0.51 ns), so these take the next drive of their kind.
proc size_new_drivers {margin} {
  set limit [sta::max_slew_check_limit]
  set_max_transition [expr {(1.0 - $margin / 100.0) * $limit}] [current_design]
  set report_file [flow::results eco/slew_margin.rpt]
  report_check_types -max_slew -violators -digits 3 > $report_file
  set_max_transition $limit [current_design]
  set channel [open $report_file]
  set report [read $channel]
  close $channel
  set sized 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)/(\w+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || [dict exists $::start_cells [plain $inst_name]]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
      continue
    }
    foreach larger {2 4 8 12 16} {
      if {$larger > $drive && [$::db findMaster "$stem$larger"] ne "NULL"} {
        $inst swapMaster [$::db findMaster "$stem$larger"]
        puts "eco: $inst_name from $master to $stem$larger for its slew"
        incr sized
        break
      }
    }
  }
  return $sized
}

# repair rounds
# Start cells keep their size and place, so repair works with new cells
# and buffers alone. Each round repairs on its own extracted wires, the
# slow corner's for setup and the fast corner's for hold, and routes what
# it changed, until a round changes nothing.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [plain [$inst getName]]]} {
    $inst setDoNotTouch 1
  }
}
set round_extra {}
set repair_round {
  foreach corner $corners {
    flow::extract $corner
    write_spef [flow::results eco/round$round.$corner.spef]
  }
  foreach corner $corners {
    read_spef -corner $corner [flow::results eco/round$round.$corner.spef]
  }
  flow::report_timing 4_eco_round$round

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin {*}$::router_args(repair_design)
  size_new_drivers $eco_slew_margin
  eval $round_extra
  repair_timing -hold -hold_margin [expr {$round == 1 ? $eco_hold_margin : -0.001}]
  repair_timing -setup -setup_margin $eco_setup_margin {*}$::router_args(repair_setup)

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] \
        && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
  puts "eco: round $round changed $changed cells and routes [dict size $nets] nets again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [flow::report_file 4_eco.drc.rpt]
  for {set pass 0} {$pass < 3 && [check_antennas -report_file [flow::report_file 4_eco.antenna.rpt]] > 0} {incr pass} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc [flow::report_file 4_eco.drc.rpt]
  }
  if {$changed == 0} {
    break
  }
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  eval $repair_round
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# boundary register pairs
# The patch's wires couple onto the clock tree's trunk and make it slower
# at the slow corner, so the boundary registers with the longest branches
# come out late against their partition. The register whose offset lies
# furthest beyond eco_offset_limit gets a clock buffer of its own kind in
# front of its group: of one of the sizes, fed from a nearby net of the
# tree, chosen so that the offset comes to about eco_offset_target by the
# buffers' typical delays. Each try is routed and extracted, and taken back
# unless it brings that partition's worst offset down.
proc slow_offsets {} {
  flow::extract ss
  write_spef [flow::results eco/offsets.ss.spef]
  read_spef -corner ss [flow::results eco/offsets.ss.spef]
  set pairs {}
  foreach {inst_name clock_pin} $::clock_blocks {
    foreach {register_pin offset} [flow::block_pairs $inst_name $clock_pin ss] {
      lappend pairs [list $inst_name $register_pin $offset]
    }
  }
  return $pairs
}

proc worst_of {pairs inst_name} {
  set worst 0.0
  foreach entry $pairs {
    if {[lindex $entry 0] eq $inst_name} {
      set worst [expr {max($worst, abs([lindex $entry 2]))}]
    }
  }
  return $worst
}

proc route_touched {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted [$net getName] 1
  }
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [flow::report_file 4_eco.drc.rpt]
}

set tree {}
foreach net [signal_nets [$block findNet clk]] {
  set driver [net_driver $net]
  if {$driver eq "" || [regexp $eco_boundary_pattern [plain [[$driver getInst] getName]]]} {
    continue
  }
  lappend tree [list $net $driver]
}
proc offset_buffer {net} {
  set driver [net_driver $net]
  if {$driver ne "" && [string match eco1_offset_buffer* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}

# Set buffer's source net and size, and route what that changes. An empty
# size takes the buffer out and joins the pins to the source again.
proc set_offset_buffer {buffer pins net cell} {
  global_route -start_incremental
  set touched [list $net]
  if {$buffer ne ""} {
    set old_source [[$buffer findITerm A] getNet]
    lappend touched $old_source [[$buffer findITerm X] getNet]
    if {$cell eq ""} {
      set output [[$buffer findITerm X] getNet]
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
      dict unset ::new_cells [$buffer getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      set touched [list $net $old_source]
      route_touched $touched
      return ""
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    if {[[$buffer getMaster] getName] ne $cell} {
      $buffer swapMaster [$::db findMaster $cell]
    }
  } else {
    set name "eco1_offset_buffer$::offset_buffers"
    incr ::offset_buffers
    set buffer [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    $buffer setLocation {*}[lmap value [inst_point [[lindex $pins 0] getInst]] {expr {int($value)}}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach pin $pins {
      lappend touched [$pin getNet]
      $pin disconnect
      $pin connect $output
    }
    lappend touched $output
    dict set ::new_cells $name $buffer
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $buffer} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  route_touched [lsort -unique $touched]
  return $buffer
}

set offset_buffers 0
set tried [dict create]
set corrections [dict create]
set pairs [slow_offsets]
for {set trial 0} {$trial < $eco_offset_trials} {incr trial} {
  set worst ""
  foreach entry $pairs {
    lassign $entry inst_name register_pin offset
    if {abs($offset) > $eco_offset_limit && ($worst eq "" || abs($offset) > abs([lindex $worst 2]))} {
      set worst $entry
    }
  }
  if {$worst eq ""} {
    break
  }
  lassign $worst inst_name register_pin offset
  set before [worst_of $pairs $inst_name]

  # the group's pins as in the start design, and the offset buffer in
  # front of them from an earlier try, if any
  set register [$block findInst [get_full_name [get_cells -of_objects $register_pin]]]
  set clock_net [[$register findITerm CLK] getNet]
  set buffer [offset_buffer $clock_net]
  if {$buffer ne ""} {
    set pins [net_loads [[$buffer findITerm X] getNet]]
  } else {
    set driver [net_driver $clock_net]
    if {$driver ne "" && [regexp $eco_boundary_pattern [plain [[$driver getInst] getName]]] && [is_buffer [$driver getInst]]} {
      set pins [list [[$driver getInst] findITerm A]]
      set buffer [offset_buffer [[lindex $pins 0] getNet]]
    } else {
      set pins {}
      foreach entry $pairs {
        lassign $entry other_name other_pin other_offset
        if {$other_name eq $inst_name && $other_offset * $offset > 0 && abs($other_offset) > $eco_offset_limit} {
          set other [$block findInst [get_full_name [get_cells -of_objects $other_pin]]]
          if {[[$other findITerm CLK] getNet] eq $clock_net} {
            lappend pins [$other findITerm CLK]
          }
        }
      }
    }
  }
  set group [[lindex $pins 0] getName]
  set arrival [get_property [iterm_pin [lindex $pins 0]] arrival_max_rise]
  set wanted [expr {$arrival + ($offset < 0 ? $offset + $eco_offset_target : $offset - $eco_offset_target)}]
  set point [inst_point [[lindex $pins 0] getInst]]
  set correction [expr {[dict exists $corrections $group] ? [dict get $corrections $group] : 0.0}]
  if {$buffer ne ""} {
    set source [get_property [iterm_pin [net_driver [[$buffer findITerm A] getNet]]] arrival_max_rise]
    set correction [expr {$arrival - $source - [dict get $eco_offset_buffers [[$buffer getMaster] getName]]}]
    dict set corrections $group $correction
    set current [list [[$buffer findITerm A] getNet] [[$buffer getMaster] getName]]
  } else {
    set current [list [[lindex $pins 0] getNet] ""]
  }

  # the untried choice whose corrected arrival lies nearest the wanted one
  set best ""
  set best_cost 0
  foreach entry $tree {
    lassign $entry net net_driver
    lassign [inst_point [$net_driver getInst]] x y
    if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) > [flow::dbu $eco_offset_reach]} {
      continue
    }
    set source [get_property [iterm_pin $net_driver] arrival_max_rise]
    foreach {cell delay} $eco_offset_buffers {
      set key "$group [$net getName] $cell"
      if {[dict exists $tried $key] || [list $net $cell] eq $current} {
        continue
      }
      set cost [expr {abs($source + $delay + $correction - $wanted)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $net $cell $key]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    puts [format "eco: no choice is left for %s at %+.3f ns" [get_full_name $register_pin] $offset]
    break
  }
  lassign $best net cell key
  dict set tried $key 1
  set buffer [set_offset_buffer $buffer $pins $net $cell]
  set new_pairs [slow_offsets]
  set after [worst_of $new_pairs $inst_name]
  if {$after < $before - 0.002} {
    puts [format "eco: %s is %s from %s for %s: worst offset of %s %.3f to %.3f ns" \
      [$buffer getName] $cell [$net getName] $group $inst_name $before $after]
    set pairs $new_pairs
  } else {
    puts [format "eco: %s from %s for %s taken back: worst offset of %s %.3f to %.3f ns" \
      $cell [$net getName] $group $inst_name $before $after]
    lassign $current old_net old_cell
    set buffer [set_offset_buffer $buffer $pins $old_net $old_cell]
    set pairs [slow_offsets]
  }
}
set kept 0
dict for {name inst} $new_cells {
  if {[string match eco1_offset_buffer* $name]} {
    incr kept
  }
}
puts "eco: $kept clock buffers ahead of boundary register groups"

# The tuning's routes moved wires beside its buffers, which left new
# drivers above the final check's margin (a scan enable buffer at 0.467 ns),
# so two more rounds follow with the start cells and clock nets held again.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [plain [$inst getName]]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
# The patch's routes slowed the trunk at ss by about 0.035 ns, which left
# u_part2 and u_part3 at -0.101 and -0.107 ns, and every buffer ahead of
# their top registers made them later still. A partition whose pairs miss
# eco_offset_limit is therefore tuned at its clock pin in the first of these
# rounds, on that round's extraction, with its clock's start cells released
# for the tuning alone. A start cell that the tuning sizes is listed in
# eco/changed.txt, which the frozen placement must except.
set round_extra {
  foreach {inst_name clock_pin} $clock_blocks {
    lassign [flow::block_offset_range $inst_name $clock_pin ss] low high
    if {$low < -$eco_offset_limit || $high > $eco_offset_limit} {
      # the tuning sizes start cells of the block's clock, which are held
      foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
      }
      [[[$block findInst $inst_name] findITerm $clock_pin] getNet] setDoNotTouch 0
      flow::tune_block_clock $inst_name $clock_pin $eco_pin_cells pin {}
      puts [format "eco: %s tuned at its clock pin from %+.3f to %+.3f ns at ss" $inst_name $low $high]
      foreach inst [$block getInsts] {
        if {[dict exists $start_cells [plain [$inst getName]]]} {
          $inst setDoNotTouch 1
        }
      }
    }
  }
  set round_extra {}
}
for {set round [expr {$eco_rounds + 1}]} {$round <= $eco_rounds + 2} {incr round} {
  eval $repair_round
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# final extraction and the slew reserve, as for the routed top
foreach corner $corners {
  flow::extract $corner
  write_spef [flow::results eco/final.$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [flow::results eco/final.$corner.spef]
}
flow::report_timing 4_eco_final
set slew_report [flow::report_file 4_eco_final.slew_reserve.rpt]
set slew_limit [sta::max_slew_check_limit]
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
report_check_types -max_slew -violators -digits 3 > $slew_report
set channel [open $slew_report]
set own 0
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach candidate [get_pins -of_objects $net] {
      if {[get_property $candidate direction] eq "output" &&
          ![[[$block findInst [get_full_name [get_cells -of_objects $candidate]]] getMaster] isBlock]} {
        incr own
        puts "eco: above 90% of the slew limit: $pin_name $slew"
      }
    }
  }
}
close $channel
set_max_transition $slew_limit [current_design]

# figures of the change against the start database
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $start_cells $name]} {
    incr added
  }
}
puts "eco: [dict size $start_cells] start cells, $added added, [llength $removed] removed, [dict size $rerouted] nets routed again"
set channel [open [flow::results eco/rerouted.txt] w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel
set changed_start {}
dict for {name inst} $start_cells {
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $start_state $name]} {
    lappend changed_start $name
  }
}
puts "eco: [llength $changed_start] start cells sized or moved"
set channel [open [flow::results eco/changed.txt] w]
puts $channel [join [lsort $changed_start] \n]
close $channel
global_connect
flow::save 4_eco
if {$own > 0} {
  flow::fail "$own pins keep less than a tenth of their slew limit after the ECO, see $slew_report"
}
check_placement -verbose
