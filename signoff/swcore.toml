include = "signoff/swcore.limits.toml"
design = "designs/swcore.json"

# the layout judged: final, or eco for the parasitics and timing that the last ECO repairs on
[vars]
layout = "final"

[files]
synth = "build/swcore/synth.v"
def = "build/swcore/$layout.def"
gds = "build/swcore/$layout.gds"

# every port is registered on both sides, so the wire gets 45% of the period either way
[[timing.port]]
name = "*"
input_ns = [0.1, 3.83]
output_ns = [0.0, 3.83]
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
sdc = ["constraints/swcore_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swcore_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/swcore_bist.sdc"]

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
reason = "every clock gate takes its test enable from scan_en, so nothing inside the partition reads its test_mode pin, which the chip's pin map keeps"

# the RTL before its repair loses a word when all eight ports deliver one in the same cycle
[[fault]]
patch = "tests/cases/repair_unmended.patch"
build = "make src"
fails = "bench"
