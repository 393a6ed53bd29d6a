source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start 5_final

# the spliced DEF holds every cell and wire of the start and the change
set ::clock_tree_built 1
flow::read_kit
read_def [flow::results 6_eco.def]
flow::read_constraints
flow::set_rc
set_propagated_clock [all_clocks]
check_placement -verbose
flow::check_supplies [list $power_net $ground_net]
flow::check_gate
flow::save 5_final

# each corner with its own extracted wires
foreach corner $corners {
  flow::extract $corner
  write_spef [flow::results 5_final.$corner.spef]
  flow::report_corner 5_final $corner
  report_clock_skew -corner $corner > [flow::report_file 5_final.skew.rpt.$corner]
  report_clock_latency -include_internal_latency -corner $corner > [flow::report_file 5_final.latency.rpt.$corner]
}
foreach corner $corners {
  read_spef -corner $corner [flow::results 5_final.$corner.spef]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow::report_file 5_final.drv.rpt]

# the change must leave no slew, load or fanout miss
set channel [open [flow::report_file 5_final.drv.rpt]]
set misses [regexp -all -line {\(VIOLATED\)$} [read $channel]]
close $channel
if {$misses > 0} {
  flow::fail "$misses slew, load or fanout misses, see [flow::report_file 5_final.drv.rpt]"
}
