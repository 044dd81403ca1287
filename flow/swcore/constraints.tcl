source flow/swcore/setup.tcl

set mode $::env(SWCORE_MODE)
kit_read_liberty $macros
read_db $build/place.odb
stage_read_constraints constraints/swcore_$mode.sdc
stage_check_constraints $build/constraints_$mode.rpt
stage_check_input_delays $build/input_delays_$mode.rpt
