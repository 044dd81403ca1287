# Bombarral-PBS chip level, 125 MHz grade: the specification's limits (locked).
# Clocks, modes and port names are those of the architecture.
kind = "block"
kit = "ihp-sg13g2"
cells = 50000                  # ceiling: twice the chip level's own estimate of 25,000 cells (the switch core partition is a macro here)

[limits]
ir_drop_pct = 2.0              # chip level share of the 3% per-rail budget; the switch core partition holds 1%

[routing]
top_layer = "Metal5"           # signals on Metal1-Metal5
top_supply_layer = "TopMetal2" # grid on Metal5 and the top metals

[decks]
density = true                 # the chip is filled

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

# RMII reference clock, 50 MHz, asynchronous to the core clock.
[[timing.clock]]
name = "clk_ref"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# SPI clock, 10 MHz, asynchronous.
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# RMII receive inputs: set up 4 ns before and held 2 ns after the reference edge at the pad.
[[timing.port]]
name = "rmii_rx*"
modes = ["func", "bist"]
input_ns = [2.0, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rmii_crs_dv*"
modes = ["func", "bist"]
input_ns = [2.0, 16.0]
driver = "sg13g2_buf_4"

# RMII transmit outputs: valid within 12 ns of the reference edge at the pad, into 10 pF.
[[timing.port]]
name = "rmii_tx*"
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
load_ff = 10000

# SPI mode 0: MOSI and select set up and held 10 ns around the rising SCK edge.
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [10.0, 90.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [10.0, 90.0]
driver = "sg13g2_buf_4"

# SPI mode 0: MISO valid 40 ns after the falling SCK edge, captured on the next rising edge.
[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 10.0]
load_ff = 10000

# Scan shift at 25 MHz: tester inputs settle within a quarter period; outputs are read a quarter period before the next edge.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

# Every other pin: board driver and load.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Forwarding at line rate on all eight ports both ways, from the bench's workload run.
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# No priority frame lost in the workload run.
[[goal]]
figure = "bench_priority_lost"
max = 0

# Egress read request to data in the port register, farthest bank, without contention.
[[goal]]
figure = "bench_read_latency_cycles"
max = 6

# Outline of release 1.2, unchanged in this grade: 53% utilization of the core less the keep-out at RTL freeze gave a 2.88 mm square die.
[[goal]]
figure = "die_area_um2"
min = 8294400.0
max = 8294400.0
