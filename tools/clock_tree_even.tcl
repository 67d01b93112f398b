# Even out the top's clock trees

# The trees below the column roots and the clock gates are built one net at
# a time, so gated and free branches end apart; even them out against the
# whole clock, and keep the trunk and the pads as placed
repair_clock_tree -max_skew $::env(TOP_CLOCK_MAX_SKEW) -judge_by skew
