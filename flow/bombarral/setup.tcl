set build $::env(BOMBARRAL_BUILD)
foreach part {kit stage macros} {
  source flow/common/$part.tcl
}
source flow/bombarral/pad_map.tcl

# libraries: cells, pads and bond pads, the partition's views; a stage that sets corners reads each corner's
# views under its own name
kit_read_lef {}
read_lef $kit_platform/lef/sg13g2_io.lef
read_lef $kit_platform/lef/bondpad_70x70.lef
read_lef $::env(BOMBARRAL_PARTITION_LEF)
set pad_corners {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C}
set partition_corners {slow slow fast fast}
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit_platform/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib
    read_liberty -corner $corner $kit_platform/lib/sg13g2_io_[dict get $pad_corners $corner].lib
    read_liberty -corner $corner [string map [list _slow.lib _[dict get $partition_corners $corner].lib] $::env(BOMBARRAL_PARTITION_LIB)]
  }
} else {
  kit_read_liberty {}
  read_liberty $kit_platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty $::env(BOMBARRAL_PARTITION_LIB)
}

set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set sdc constraints/bombarral_func.sdc
