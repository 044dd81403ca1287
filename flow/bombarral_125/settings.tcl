# The chip's settings for the 125 MHz grade, held in place of release 1.1's (flow/grade125/map.tcl): every stage
# reads the grade's functional and shift constraints, with clk_core at 8.0 ns and the bounds of one core period
# at 8.0 ns. The partition's views and build folders come from the grade's make rules
grade_map sdc constraints/bombarral_func.sdc constraints/grade125/bombarral_125_func.sdc
grade_map sdc constraints/bombarral_shift.sdc constraints/grade125/bombarral_125_shift.sdc

# The clock stage evens out the clk_ref taps by one buffer on each early tap a round, about 0.09 ns, for at most
# 32 rounds. The release's taps spread 3.16 ns and met in the 32nd round; the grade's placement spreads them
# 3.31 ns, the far end of the west arm being latest, so the grade allows 48 rounds
grade_map_argument balance_taps 5 32 48
