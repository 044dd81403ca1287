# the 125 MHz grade: release 1.2's memory test constraints on the grade's functional ones
# The memory test runs inside swcore on clk_core, with the switching reset held; at the chip level
# its BIST enable register lies inside the partition macro, so this mode keeps the functional
# constraints, and the partition's own bist mode holds the enable by case analysis.
source constraints/grade125/bombarral_125_func.sdc
