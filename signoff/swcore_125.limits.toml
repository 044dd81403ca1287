# Bombarral-PBS switch core partition, 125 MHz grade: the specification's limits (locked).
# Frame buffer banks, crossbar, buffer manager, APPID filter and memory BIST; one clock domain.
kind = "block"
kit = "ihp-sg13g2"
cells = 16000                  # ceiling: twice the partition's own estimate of 8,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per-rail budget; the chip level holds 2%

[routing]
top_layer = "Metal5"           # signals on Metal1-Metal5
top_supply_layer = "TopMetal1" # straps on Metal5 over the SRAMs, supply pins on TopMetal1

# Core clock, 125 MHz, in the functional and memory BIST modes.
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# Core clock pad as the scan shift clock, 25 MHz.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
