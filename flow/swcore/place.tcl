source flow/swcore/setup.tcl

kit_read_liberty $macros
read_db $build/floorplan.odb
kit_parasitics
set core_period 8.51
stage_read_constraints constraints/swcore_common.sdc

global_placement -timing_driven -density $place_density

scan_stitch $scan_twins $scan_chains $scan_band scan_in scan_out

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

stage_check_constraints $build/place_constraints.rpt
stage_check_input_delays $build/place_input_delays.rpt
stage_check_macros
stage_check_supplies

estimate_parasitics -placement
stage_worst_slack $build/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_design_area

# the grid again, now with the turned macros joined, around cells that no longer move
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
set grid_joins_turned 1
source flow/swcore/pdn.tcl
stage_check_supplies
stage_check_macro_supplies $macros

stage_save $build place
write_def $build/placed.def
write_verilog $build/placed.v
