# laypnr's tree builder spends skew on setup unless -max_skew bounds it,
# and the port registers must stay within 300 ps of the mean arrival. A
# block's setup.tcl may give a tighter clock_max_skew.
set router_args(cts) [list -max_skew [expr {[info exists ::clock_max_skew] ? $::clock_max_skew : 0.15}]]

# laypnr's extraction reaches the timer only through a SPEF, or at once
# with -for_timing
set router_args(extract) {-for_timing}

# laypnr's note on the partitions' tied position pins (STA-3793) comes at
# the first timing update, which can fall inside read_sdc, and says nothing
# about the constraints
set router_args(sdc_notes) {STA-3793}

# laypnr's setup repair resizes and rebuffers the whole design for a single
# failing end. Where a block asks for repair of the failing paths alone
# (at the top, whose new buffers crowded the rows beside the boundary
# registers), -few_cells keeps it to those.
if {[info exists ::repair_failing_paths_only] && $::repair_failing_paths_only} {
  set router_args(repair_setup) {-few_cells}
}

# laypnr's repair_design leaves the nets of ports under case analysis
# unbuffered (RSZ-9702); sign-off holds their slew to the limit all the same
set router_args(repair_design) {-case_ports}
