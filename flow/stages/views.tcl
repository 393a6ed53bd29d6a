source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start views

set corner [flow::env FLOW_CORNER]
set source [flow::env FLOW_VIEW_SOURCE]
set views [flow::results views]
file mkdir $views

flow::read_kit [list $corner]
read_db [flow::results $source.odb]

# The timing model would count the input driver into every arc, so the
# views are timed without it.
set tree_built [expr {$source in {3_cts 4_route 5_final}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
flow::read_constraints {{^\s*set_driving_cell\s}}
flow::set_rc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$source in {4_route 5_final}} {
  flow::extract $corner
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${design_name}_$corner \
  [file join $views ${design_name}_$corner.lib]

# Clock arrival at the register behind each port, less the insertion that
# the model gives at the same clock slew. The level above adds it to the
# model's insertion to clock its boundary registers with these.
if {$tree_built && [info exists view_register_ports]} {
  set edge [dict get {ss max tt max ff min} $corner]
  set clock_port [get_ports $view_clock_port]
  set clock_slew [get_property [lindex [get_fanout -from $clock_port -pin_levels 1 -flat] end] slew_${edge}_rise]
  set insertion [flow::liberty_value [file join $views ${design_name}_$corner.lib] $view_clock_port \
    ${edge}_clock_tree_path $clock_slew]
  set channel [open [file join $views ${design_name}_$corner.pins.tsv] w]
  foreach port [get_ports $view_register_ports] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set registers [get_fanout -from $port -endpoints_only -flat]
    } else {
      set registers [get_fanin -to $port -startpoints_only -flat]
    }
    set sum 0.0
    set count 0
    foreach register $registers {
      foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $register]] {
        if {[get_property $pin is_register_clock]} {
          set sum [expr {$sum + [get_property $pin arrival_${edge}_rise]}]
          incr count
        }
      }
    }
    if {$count > 0} {
      puts $channel [format "%s\t%.4f" $name [expr {$sum / $count - $insertion}]]
    }
  }
  close $channel
}

set lef [file join $views $design_name.lef]
if {![file exists $lef]} {
  write_abstract_lef -bloat_occupied_layers $lef
}
set gds [flow::results $source.gds]
if {[file exists $gds]} {
  file copy -force $gds [file join $views $design_name.gds]
}
