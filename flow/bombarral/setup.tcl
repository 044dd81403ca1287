set build $::env(BOMBARRAL_BUILD)
foreach part {kit stage macros} {
  source flow/common/$part.tcl
}
source flow/bombarral/pad_map.tcl

# libraries: cells, pads and bond pads, the partition's views
kit_read_lef {}
kit_read_liberty {}
read_lef $kit_platform/lef/sg13g2_io.lef
read_lef $kit_platform/lef/bondpad_70x70.lef
read_lef $::env(BOMBARRAL_PARTITION_LEF)
read_liberty $kit_platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $::env(BOMBARRAL_PARTITION_LIB)

set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set sdc constraints/bombarral_func.sdc
