source flow/swcore/setup.tcl

kit_read_corners $macros {slow fast}
read_db $build/detail.odb
kit_parasitics
set core_period 8.51
set ::clock_tree_built 1
stage_read_constraints constraints/swcore_common.sdc
set_dont_use $repair_dont_use
set sram_sinks [get_pins [stage_macro_pins $sram_clock_pins]]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_sinks

define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
stage_timing_report $build/eco_timing_before.rpt {slow fast}
set timing [read_text $build/eco_timing_before.rpt]
regexp {worst slack max (\S+)} $timing -> setup
regexp {worst slack min (\S+)} $timing -> hold
puts "routed design: setup $setup ns, hold $hold ns on extracted wires"

# Repair on the routed design only where a corner misses. The fill gives way to the new cells and returns after
# them, and the router then joins the touched nets within its time limit
if {$setup < 0 || $hold < 0} {
    remove_fillers
    repair_routed_timing -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $kit_platform/rcx_patterns.rules] \
        -route_args [list -droute_end_iter $detail_iterations -droute_time_limit $detail_time_limit]
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $detail_iterations -droute_time_limit $detail_time_limit
    check_placement
}

check_antennas -report_file $build/eco_antennas.rpt
detailed_route -check_only -output_drc $build/eco_markers.rpt
check_wiring > $build/eco_wiring.rpt
stage_check_supplies
stage_check_macros

# database, DEF and netlist before extraction, which drops the router's patches
stage_save $build eco
write_def $build/eco.def
write_verilog $build/eco.v

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
stage_timing_report $build/eco_timing.rpt {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_electrical.rpt
report_design_area
