# Power recovery after timing repair on the tree: cells one size down where
# setup keeps 0.3 ns at ss and every load keeps 0.35 ns of slew (the top's
# 0.5 ns limit less the placement's 30% repair margin), then hold again at
# ff.
source [file join $flow::root flow stages power_sizing.tcl]
flow::power_sizing 0.3 0.35
repair_timing -hold -hold_margin $hold_margin
