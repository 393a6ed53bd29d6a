# Routed track usage of the partition's pass-through band, run in the router
# on a routed partition database:
#
#   BAND_DB=5_final.odb ROUTER band_usage.tcl
#
# The band runs from the core's bottom edge to the first row edge 1 um above
# the highest pass-through pin, as the floorplan sets it. For each routing
# layer it prints the signal wire length inside the band in the layer's
# preferred direction, the length that the layer's tracks offer there, and
# their ratio. Special (supply) wires are left out of the usage; the tracks
# that they cover are counted as offered.

proc fail {message} {
  puts "FAIL band_usage: $message"
  exit 1
}
if {![info exists ::env(BAND_DB)] || ![file exists $::env(BAND_DB)]} {
  fail "BAND_DB is not set or not found"
}
read_db $::env(BAND_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set high ""
foreach bterm [$block getBTerms] {
  if {[string match pt_in* [$bterm getName]]} {
    set y [[$bterm getBBox] yMax]
    if {$high eq "" || $y > $high} {
      set high $y
    }
  }
}
if {$high eq ""} {
  fail "no pass-through pin found"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x1 [$core xMin]
set x2 [$core xMax]
set y1 [$core yMin]
set y2 [expr {$y1 + (($high + $dbu - $y1 + $row_height - 1) / $row_height) * $row_height}]

array set used {}
foreach layer {met1 met2 met3 met4} {
  set used($layer) 0
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {1} {
    set shape [odb::dbShape]
    if {![$shapes next $shape]} {
      break
    }
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {![info exists used($layer)]} {
      continue
    }
    set sx1 [expr {max([$shape xMin], $x1)}]
    set sx2 [expr {min([$shape xMax], $x2)}]
    set sy1 [expr {max([$shape yMin], $y1)}]
    set sy2 [expr {min([$shape yMax], $y2)}]
    if {$sx2 <= $sx1 || $sy2 <= $sy1} {
      continue
    }
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      incr used($layer) [expr {$sx2 - $sx1}]
    } else {
      incr used($layer) [expr {$sy2 - $sy1}]
    }
  }
}
puts [format "band: %.2f to %.2f um high, %.2f um wide" [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}] [expr {double($x2 - $x1) / $dbu}]]
set total_used 0
set total_offered 0
foreach layer {met1 met2 met3 met4} {
  set tech_layer [$tech findLayer $layer]
  set pitch [$tech_layer getPitch]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set offered [expr {double($y2 - $y1) / $pitch * ($x2 - $x1)}]
  } else {
    set offered [expr {double($x2 - $x1) / $pitch * ($y2 - $y1)}]
  }
  set total_used [expr {$total_used + $used($layer)}]
  set total_offered [expr {$total_offered + $offered}]
  puts [format "band %s: %.0f um of wire, %.0f um of track, %.1f%%" $layer \
    [expr {double($used($layer)) / $dbu}] [expr {$offered / $dbu}] [expr {100.0 * $used($layer) / $offered}]]
}
puts [format "band all: %.1f%% of the track length" [expr {100.0 * $total_used / $total_offered}]]
