source [file join [file dirname [info script]] .. hsr_top_100mhz setup.tcl]

# the grade top of release 2.2, made from the routed grade top of release
# 2.1 by a change in metal and via layers alone
set netlist_file build/synth/hsr_top_eco2/hsr_top.v
set eco_start build/pnr/hsr_top_100mhz/5_final

# layers that the change may draw on, from contact to met3
set eco_layers {mcon met1 via met2 via2 met3}
set eco_route_layers met1-met3

# islands tried for each group of the change, nearest first
set eco_island_choices 2
