include = "signoff/swcore.limits.toml"
design = "designs/swcore.json"

[files]
synth = "build/swcore/synth.v"
def = "build/swcore/final.def"
gds = "build/swcore/final.gds"

# every port is registered on both sides, so the wire gets 45% of the period either way
[[timing.port]]
name = "*"
input_ns = [0.1, 3.83]
output_ns = [0.0, 3.83]
driver = "sg13g2_buf_4"
load_ff = 20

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

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
