source [file join [file dirname [info script]] .. flow lib flow.tcl]

# the router's own extraction options come from the hooks, as in the stages
set_thread_count [flow::env FLOW_THREADS 4]
array set ::router_args {cts {} extract {} repair_design {} repair_setup {} sdc_notes {}}
flow::hook setup

set corner [flow::env HANDOFF_CORNER]
set spef [flow::env HANDOFF_SPEF]
set database [flow::results 5_final.odb]
if {![file exists $database]} {
  flow::fail "database $database is missing"
}
read_db $database

flow::extract $corner
file mkdir [file dirname $spef]
write_spef $spef
puts "handoff: wrote $spef"
