namespace eval flow {
  variable pin_depth 1.2
  variable used_tracks
  array set used_tracks {}
}

proc flow::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# track coordinates (dbu) that run across the given edge
proc flow::edge_tracks {layer_name side} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    flow::fail "no tracks on $layer_name"
  }
  if {$side eq "north" || $side eq "south"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc flow::nearest_free_track {layer_name side coordinate {clearance 1}} {
  variable used_tracks
  set tracks [flow::edge_tracks $layer_name $side]
  set best -1
  set best_distance {}
  set index 0
  foreach track $tracks {
    set free 1
    for {set near [expr {$index - $clearance}]} {$near <= $index + $clearance} {incr near} {
      if {[info exists used_tracks($layer_name,$side,$near)]} {
        set free 0
      }
    }
    if {$free} {
      set distance [expr {abs($track - $coordinate)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    flow::fail "no free $layer_name track on the $side edge near [flow::um $coordinate]"
  }
  set used_tracks($layer_name,$side,$best) 1
  return [lindex $tracks $best]
}

proc flow::take_track {layer_name side coordinate} {
  variable used_tracks
  set index [lsearch -exact [flow::edge_tracks $layer_name $side] $coordinate]
  if {$index < 0 || [info exists used_tracks($layer_name,$side,$index)]} {
    flow::fail "$layer_name track at [flow::um $coordinate] on the $side edge is not free"
  }
  set used_tracks($layer_name,$side,$index) 1
}

# put one port on the die edge, centred on a track (coordinate in dbu)
proc flow::put_pin {name side layer_name coordinate} {
  variable pin_depth
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [flow::um [$layer getWidth]]
  set half [expr {$pin_depth / 2.0}]
  set along [flow::um $coordinate]
  switch $side {
    north {set location [list $along [expr {[flow::um [$die yMax]] - $half}]]; set size [list $width $pin_depth]}
    south {set location [list $along [expr {[flow::um [$die yMin]] + $half}]]; set size [list $width $pin_depth]}
    west  {set location [list [expr {[flow::um [$die xMin]] + $half}] $along]; set size [list $pin_depth $width]}
    east  {set location [list [expr {[flow::um [$die xMax]] - $half}] $along]; set size [list $pin_depth $width]}
    default {flow::fail "unknown side $side"}
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# spread ports evenly over [from, to] um along an edge, in list order
proc flow::spread_pins {names side layer_name from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set target [flow::dbu [expr {$from + ($index + 0.5) * $step}]]
    flow::put_pin $name $side $layer_name [flow::nearest_free_track $layer_name $side $target]
    incr index
  }
}

# port names of a bus, lowest bit first
proc flow::bus_ports {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\[0-9\]+)\\\]$" $name -> bit]} {
      lappend bits [list $bit $name]
    } elseif {$name eq $bus} {
      lappend bits [list 0 $name]
    }
  }
  if {[llength $bits] == 0} {
    flow::fail "no port matches $bus"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend names [lindex $entry 1]
  }
  return $names
}
