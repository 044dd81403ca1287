include = "signoff/swcore_125.limits.toml"
design = "designs/swcore_125.json"

# Release 2.0, the 125 MHz grade of the partition: the release's RTL with the time base's step at 8.0 ns, laid
# out with clk_core at 8.0 ns in func and bist

# the layout judged: final, or eco for the parasitics and timing that the last ECO repairs on
[vars]
layout = "final"

[files]
synth = "build/swcore_125/synth.v"
def = "build/swcore_125/$layout.def"
gds = "build/swcore_125/$layout.gds"

# every port is registered on both sides, so the wire gets 45% of the period either way: 3.6 ns at 8.0 ns
[[timing.port]]
name = "*"
input_ns = [0.1, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# the chip bench that tests the partition in place needs the pad ring's views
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
sdc = ["constraints/grade125/swcore_125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade125/swcore_125_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade125/swcore_125_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# the flow platform's copy of this view gives A_DOUT a maximum capacitance of 6.4e-14 pF, a unit slip for 0.064 pF;
# the kit's own views are read instead
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the two scan chains are stitched by location after placement, so the RTL's scan outputs are tied low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the RTL takes every clock gate's test enable from scan_en, so nothing inside the partition reads its test_mode pin, which the chip's pin map keeps"

# the release's time base step in the grade's RTL, against the grade's model and clock, must fail the bench
[[fault]]
patch = "tests/cases/g125_release_step.patch"
build = "make grade125-src"
fails = "bench"
