# laypnr's tree builder spends skew on setup unless -max_skew bounds it,
# and the port registers must stay within 300 ps of the mean arrival. A
# block's setup.tcl may give a tighter clock_max_skew.
set router_args(cts) [list -max_skew [expr {[info exists ::clock_max_skew] ? $::clock_max_skew : 0.15}]]

# laypnr's tree aims its leaves at a slew of its own (182 ps at ss on
# sky130hd), which held the grade's leaves to about eight flops. A block's
# clock_leaf_slew sets the aim. Where a block asks for a tree built for its
# clock alone (clock_tree_untimed), -no_timing keeps the data paths out of
# it, so that it spends no cells on skew on purpose.
if {[info exists ::clock_leaf_slew]} {
  lappend router_args(cts) -max_slew $::clock_leaf_slew
}
if {[info exists ::clock_tree_untimed] && $::clock_tree_untimed} {
  lappend router_args(cts) -no_timing
}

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

# On the placement's estimates after the tree, -few_cells makes no move at
# all: the repair's table holds only its first and final rows, and 18 ends
# stayed at -0.84 ns on the grade's top. Where a block asks for it, that one
# repair sizes cells and swaps pins alone, which adds no buffer beside the
# boundary registers.
if {[info exists ::flow::stage] && $::flow::stage eq "3_cts" && [info exists ::tree_repair_sizing_only] && $::tree_repair_sizing_only} {
  set router_args(repair_setup) {-sequence size,swap}
}

# laypnr's repair_design leaves the nets of ports under case analysis
# unbuffered (RSZ-9702); sign-off holds their slew to the limit all the same
set router_args(repair_design) {-case_ports}
