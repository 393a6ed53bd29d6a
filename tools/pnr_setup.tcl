# laypnr's tree builder spends skew on setup unless -max_skew bounds it,
# and the port registers must stay within 300 ps of the mean arrival
set router_args(cts) {-max_skew 0.15}

# laypnr's extraction reaches the timer only through a SPEF, or at once
# with -for_timing
set router_args(extract) {-for_timing}
