source [file join [file dirname [info script]] .. hsr_part_100mhz setup.tcl]

# the netlist of release 3.0
set netlist_file build/synth/hsr_part_100mhz_lp/hsr_part.v

# Release 3.0's area and 50% start on the compact top's partition row: a
# core of 991 sites by 161 rows (455.86 x 437.92 um, 466.90 x 448.80 um
# with the margins), narrower and taller than the grade's 1066 by 150. The
# band keeps its 37 rows, and the pins, grid, taps and spare islands follow
# the outline by query.
set core_sites 991
set core_rows 161

# Hold fixes stand at the end point or after the fork: no hold cell drives
# a net that also reaches a load with less than 1.0 ns of setup slack at ss
# (flow/stages/hold_rule.tcl, checked by scripts/hold_rule.tcl).
set hold_fork_slack 1.0
set hold_fork_ports {}

# Repair on the tree and on global routes aims at 0.25 ns of setup at ss.
# Without it the taller outline's longest lane paths came out at +0.083 ns
# (the grade's +0.276), and flat setup cannot come above the partition's.
lappend router_args(repair_setup) -setup_margin 0.25
