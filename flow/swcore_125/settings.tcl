# The partition's settings for the 125 MHz grade, held in place of release 1.1's literals (flow/grade125/map.tcl).
# The stages read the grade's period through constraints/swcore_common.sdc, which takes core_period from them

# clk_core at 8.0 ns in func and bist; scan shift's 40 ns passes unchanged
grade_map core_period 8.51 8.0

# The filter's one-cycle lookup takes the way data at about 6.73 ns of the SRAM's access and 1.6 ns more for
# compare, way select, wire and set-up, so at 8.0 ns the way SRAMs' clock must lead the registers by 0.65 ns at
# least after the tree's own cost: the aim is 0.85 ns and the clock report accepts 0.75 to 1.0 ns. The lead
# comes from the SRAM address, data and BIST input paths, which keep about 4.5 ns
grade_map sram_offset 0.65 0.85
grade_map sram_offset_range {0.5 0.8} {0.75 1.0}
