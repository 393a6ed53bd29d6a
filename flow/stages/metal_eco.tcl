source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] metal_eco_lib.tcl]
flow::start 6_edit

# start database: the final top of the release, fill included
set ::clock_tree_built 1
flow::read_kit
read_db [flow::path $eco_start.odb]
flow::read_constraints
flow::set_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir [flow::results eco]

set cells_before [llength [$block getInsts]]
flow::block_file eco

# every spare input that was cut stays cut from its tie alone
foreach row $eco::used {
  lassign $row inst master pin net old
  if {[string match spare_* $inst] && ![string match spare_*_lo $old] && ![string match spare_*_hi $old] && $old ne "-"} {
    flow::fail "$inst/$pin left $old, which is not its island's tie"
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  flow::fail "the change added or removed cells"
}

# Nets that lost a pin are routed again; their wires in the release must
# lie on the layers that the change may draw on.
set reroute {}
set emptied {}
foreach name $eco::lost {
  set net [$block findNet $name]
  foreach layer [dict get $eco::layers_before $name] {
    if {$layer ni $eco_layers} {
      flow::fail "net $name lost a pin and has wires on $layer"
    }
  }
  odb::dbWire_destroy [$net getWire]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend reroute $name
  } else {
    lappend emptied $name
  }
}
set branches [lsort [lmap name $eco::gained {expr {$name in $eco::lost || $name in $eco::created ? [continue] : $name}}]]
if {[llength [lsort -unique [concat $emptied $eco::gained]]] != [llength $emptied] + [llength [lsort -unique $eco::gained]]} {
  flow::fail "a net that lost all its loads gained one"
}

# record of the change
set channel [open [flow::results eco/used_spares.tsv] w]
puts $channel "instance\tcell\tpin\tnet\twas"
foreach row $eco::used {
  puts $channel [join $row \t]
}
close $channel

set channel [open [flow::results eco/nets.tsv] w]
puts $channel "net\tchange\tlayers_before"
foreach name [lsort [concat $eco::created $reroute $branches $emptied]] {
  set change [expr {$name in $eco::created ? "new" : ($name in $reroute ? "rerouted" : ($name in $emptied ? "unloaded" : "branch"))}]
  set before [expr {[dict exists $eco::layers_before $name] ? [join [lsort [dict get $eco::layers_before $name]] ,] : "-"}]
  puts $channel "$name\t$change\t$before"
}
close $channel

set channel [open [flow::results eco/pins.tsv] w]
puts $channel "net\tinstance\tpin\tx_min\ty_min\tx_max\ty_max"
foreach row $eco::pins {
  puts $channel [join $row \t]
}
close $channel

set channel [open [flow::results eco/route_nets.txt] w]
puts $channel [join [lsort [concat $eco::created $reroute $branches]] \n]
close $channel

puts "eco: [llength $eco::created] new nets, [llength $reroute] rerouted, [llength $emptied] left without a load, [llength $branches] with a branch, [llength [lsort -unique [lmap row $eco::used {lindex $row 0}]]] cells joined"
flow::save 6_edit
