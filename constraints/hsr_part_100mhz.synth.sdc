# synthesis of the grade maps against the functional set with 0.3 ns more
# setup uncertainty. On the functional set alone it met its own estimate of
# the layout with 0.03 to 0.04 ns to spare on the loader's product adders
# and the partition's offset adders, which the layout then missed by up to
# 0.25 ns, mostly on the clock tree's skew at those ends.
source constraints/hsr_part_100mhz.func.sdc
set_clock_uncertainty -setup 0.66 [get_clocks clk]
