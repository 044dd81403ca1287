include = "signoff/bombarral_125.limits.toml"
design = "designs/bombarral_125.json"
# the chip's decks run on a filled 2.88 mm die, several times the partition's area
patience = 3

# Release 2.0, the 125 MHz grade of the chip: the release's RTL with the time base's step at 8.0 ns, laid out
# with clk_core at 8.0 ns in func and bist, on the release's die, pad map, keep-out and supply pads

# the layout judged: final, or routed for the parasitics and timing that the last ECO repairs on
[vars]
layout = "final"

[files]
synth = "build/bombarral_125/synth.v"
def = "build/bombarral_125/$layout.def"
gds = "build/bombarral_125/$layout.gds"

# the pad ring's timing views join each corner's standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/grade125/bombarral_125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade125/bombarral_125_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade125/bombarral_125_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# the flow platform's copy of this view gives A_DOUT a maximum capacitance of 6.4e-14 pF, a unit slip for 0.064 pF;
# the kit's own views are read instead
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# the pad ring's cells, corner cells and I/O fillers, read from the LEF that the layout was made with
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

# the flow platform's bond pad, on each pad's outer side
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
# the platform gives it no timing view or model, so the project's own, with one pin and nothing else, stand in
lib = "views/bondpad_70x70.lib"
model = "views/bondpad_70x70.v"

# the grade's switch core partition, hardened by its own flow
[[macro]]
name = "swcore"
lef = "build/swcore_125/views/swcore.lef"
gds = "build/swcore_125/final.gds"
lib = { slow = "build/swcore_125/views/swcore_slow.lib", typical = "build/swcore_125/views/swcore_typ.lib", fast = "build/swcore_125/views/swcore_fast.lib" }
report = "build/signoff/swcore_125/report.json"

[[timing.macro_pin]]
name = ["u_pad_rmii_txd_*.u_cell/pad", "u_pad_rmii_tx_en_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "the board's 10 pF on each output pad exceeds the 16 mA pad's Liberty max_capacitance of about 2.1 pF, while its delay and transition tables reach 15 pF"

# the interrupt register is clocked off the clk_core trunk ahead of the balanced taps, about 3.3 ns before the
# other registers at the slow corner, since from the pad the balanced insertion delay and the pad into 10 pF exceed the period
[[timing.offset]]
name = ["u_regs.irq$_*"]
reason = "clocked early so that irq, timed from the clk_core pad into the board's 10 pF, meets the core period"

# scan pins are strapped on the board in normal operation and memory test, and timed from the core clock edge
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

# the host takes the interrupt without a clock of the chip's, so it is timed from the core clock edge
[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

# in scan shift at 25 MHz the tester strobes the functional outputs a tenth of the period before the next rising
# edge, since MISO leaves on the falling one, and changes the functional inputs half a period after the clock
# edge, while the clock is low, settled a quarter period later
[[timing.port]]
name = "rmii_*"
modes = ["shift"]
input_ns = [20.0, 30.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [20.0, 30.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [20.0, 30.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan, added after placement
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch of scan chain 0, open while clk_core is low, between the partition's chain and the clk_ref flops"

[[inserted]]
hold = { scan_en = 0, "u_swcore/scan_in[0]" = 0, "u_swcore/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and both chains are stitched after placement, and the RTL ties the scan outputs low; the partition's scan inputs, which the chains' chip segments drive after layout, are read only by its scan muxes, which scan_en at 0 deselects"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_reset.u_select_sync.stage1"]
reason = "the select releases the SPI reset on clk_core through u_reset.u_select_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.u_rx_fifo.u_fifo.read_gray", "u_port*.u_rx_fifo.u_fifo.write_gray", "u_port*.u_tx_fifo.u_fifo.read_gray", "u_port*.u_tx_fifo.u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each bit through the two stages of the pointer synchronizers u_read_pointer and u_write_pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.u_rx_fifo.u_sfd.toggle", "u_port*.u_tx_fifo.u_sfd.toggle"]
reason = "start-of-frame events cross as a level toggle through the event synchronizer's u_toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi.read_toggle", "u_spi.write_toggle", "u_spi.read_ack"]
reason = "SPI register requests cross to clk_core as toggles through u_spi.u_request_sync, and the read acknowledge returns through u_spi.u_ack_sync"

[[crossing]]
scheme = "reset"
from = ["u_port*.u_rx_fifo.u_fifo.read_up", "u_port*.u_rx_fifo.u_fifo.write_up", "u_port*.u_tx_fifo.u_fifo.read_up", "u_port*.u_tx_fifo.u_fifo.write_up", "u_reset.ref_running"]
reason = "each side's out-of-reset flag, set once its reset synchronizer has released it, passes to the other side through a synchronizer (u_read_sees_write, u_write_sees_read, u_reset.u_ref_status_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_port*.u_rx_fifo.u_fifo.g_store[*].entry", "u_port*.u_tx_fifo.u_fifo.g_store[*].entry"]
to = ["u_port*.u_rx_fifo.u_fifo.read_data", "u_port*.u_tx_fifo.u_fifo.read_data"]
reason = "a FIFO entry is read only after its write pointer has passed the pointer synchronizer, and it is held until the read pointer passes back"

[[crossing]]
scheme = "qualified"
from = ["u_spi.write_data", "u_spi.address"]
to = ["u_spi.bus_wdata", "u_spi.bus_addr"]
reason = "SPI write data and address are held on spi_sck until the request toggle has crossed u_spi.u_request_sync, which enables their capture on clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata"]
to = ["u_spi.shift_out"]
reason = "SPI read data is held on clk_core from the read acknowledge, and the shift-out register loads it only after the acknowledge has crossed u_spi.u_ack_sync"

[[crossing]]
scheme = "other"
from = ["u_reset.spi_release"]
modes = ["func", "bist"]
reason = "the SPI reset is released on clk_core only while u_reset.u_select_sync sees the select high, when the host keeps SCK still"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_regs.rmii_reset", "u_reset.switch_release", "u_reset.u_ref_sync.stage2"]
modes = ["func", "bist"]
reason = "the chip reset, the register-set RMII reset and the switching reset are asserted at once and released through the reset synchronizers of each domain (u_reset.u_core_sync, u_reset.u_ref_sync and each FIFO's u_write_reset and u_read_reset)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset from the pin and holds it through shift and capture"

[[crossing]]
scheme = "other"
from = ["u_port*.u_rmii_rx.*", "u_spi.*"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "the last flop of each scan chain, an RMII receive or SPI register since the chains end beside the scan_out pads, drives its scan_out pad, which the board leaves unread outside scan test"

# the release's time base step in the grade's RTL, against the grade's model and clock, must fail the bench
[[fault]]
patch = "tests/cases/g125_release_step.patch"
build = "make grade125-src"
fails = "bench"
