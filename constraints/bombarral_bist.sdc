# The memory test runs inside swcore on clk_core, with the switching reset held; at the chip level
# its BIST enable register lies inside the partition macro, so this mode keeps the functional
# constraints, and the partition's own bist mode holds the enable by case analysis.
source constraints/bombarral_func.sdc
