include = "signoff/bombarral.limits.toml"
design = "designs/bombarral.json"

[files]
synth = "build/bombarral/synth.v"
def = "build/bombarral/final.def"
gds = "build/bombarral/final.gds"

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
sdc = ["constraints/bombarral_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bombarral_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bombarral_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# the flow platform's copy of this view gives A_DOUT a maximum capacitance of 6.4e-14 pF, a unit slip for 0.064 pF;
# the kit's own views are read instead
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# the switch core partition, hardened by its own flow; its layout is added once it is routed
[[macro]]
name = "swcore"
lef = "build/swcore/views/swcore.lef"
lib = { slow = "build/swcore/views/swcore_slow.lib", typical = "build/swcore/views/swcore_typ.lib", fast = "build/swcore/views/swcore_fast.lib" }

[[timing.macro_pin]]
name = ["u_pad_rmii_txd_*.u_cell/pad", "u_pad_rmii_tx_en_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "the board's 10 pF on each output pad exceeds the 16 mA pad's Liberty max_capacitance of about 2.1 pF, while its delay and transition tables reach 15 pF"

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

# in scan shift at 25 MHz the tester drives and strobes the functional pins as it does the scan pins
[[timing.port]]
name = "rmii_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]
