source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start 6_route

# A scratch session from the edited DEF. The router moves the wires of
# other nets too, and a fixed wire type or dont_touch does not stop it, so
# every net but those of the change becomes special here, its wires and
# vias turned into fixed shapes of its own. Only the wiring of the changed
# nets leaves this session.
flow::read_kit {}
read_def [flow::results 6_edit.def]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set channel [open [flow::results eco/route_nets.txt]]
set route_nets [split [string trim [read $channel]] \n]
close $channel

set held 0
set shapes_held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $route_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {1} {
      set shape [odb::dbShape]
      if {![$shapes next $shape]} {
        break
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes_held
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes_held shapes, [llength $route_nets] nets routed"

# the change draws on met3 and below
set_routing_layers -signal $eco_route_layers -clock $eco_route_layers
lassign [split $eco_route_layers -] bottom_layer top_layer
global_route -verbose -congestion_report_file [flow::report_file 6_route.congestion.rpt]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [flow::report_file 6_route.drc.rpt]

set channel [open [flow::report_file 6_route.drc.rpt]]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $markers violations after detailed routing"
if {$markers > 0} {
  flow::fail "detailed routing of the change left $markers violations"
}
# the held shapes go again before the wiring is written
foreach net [$block getNets] {
  if {[$net getName] in $route_nets || [llength [$net getSWires]] == 0 || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def [flow::results 6_route.def]
