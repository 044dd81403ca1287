include = "signoff/swcore.limits.toml"
design = "designs/swcore_eco1.json"

# the metal-only ECO on release 1.1's routed partition: every clock gate's test enable from scan_en
[files]
synth = "build/swcore_eco1/synth.v"
def = "build/swcore_eco1/final.def"
gds = "build/swcore_eco1/final.gds"

# the start is the released routed database that make rebuilds from the frozen sources
[frozen]
start = "build/swcore/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the ECO moves the input of the test_mode buffer tree to the scan_en tree and reroutes those nets in metal, so cells, their places, the pins and the outline stay as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
sdc = ["constraints/swcore_eco1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swcore_eco1_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/swcore_eco1_bist.sdc"]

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
reason = "the partition keeps its test_mode pin, since pins and outline are frozen, and after the ECO nothing inside reads it: every clock gate takes scan_en"

# the ECO script leaving one gate on test_mode must fail the equivalence with the patched RTL, which leaves test_mode free
[[fault]]
patch = "tests/cases/eco1_swcore_gate_left.patch"
build = "make swcore-eco1-stage"
fails = "equiv"
needs = ["build/swcore/final.odb"]

# the project's structural check of the gates' test enables must fail on a layout with one gate left on test_mode
[[fault]]
name = "gate_left_behind"
build = "make eco1-plant-gate-left-behind"
command = "make eco1-check-gates ECO1_GATES_LEVELS=swcore"
says = "test enable from port test_mode"
needs = ["build/swcore_eco1/final.def", "build/swcore/final.def"]
