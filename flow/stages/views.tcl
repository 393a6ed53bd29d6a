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

set lef [file join $views $design_name.lef]
if {![file exists $lef]} {
  write_abstract_lef -bloat_occupied_layers $lef
}
set gds [flow::results $source.gds]
if {[file exists $gds]} {
  file copy -force $gds [file join $views $design_name.gds]
}
