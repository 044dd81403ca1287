source flow/swcore/setup.tcl

# A round on the routed layout with sign-off's own parasitics, for the slew and load limits that its extraction
# finds broken where the flow's does not, and for hold within the margin that the metal fill's coupling takes
set parasitics $::env(SWCORE_SIGNOFF_PARASITICS)
foreach corner {slow fast} {
    set spef($corner) $parasitics/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
    if {![file exists $spef($corner)]} {
        error "no sign-off parasitics of the routed layout at $spef($corner)"
    }
}
set fill_hold_margin 0.05

kit_read_corners $macros {slow fast}
read_db $build/eco.odb
kit_parasitics
set core_period 8.51
set ::clock_tree_built 1
stage_read_constraints constraints/swcore_common.sdc
set_dont_use $repair_dont_use
set sram_sinks [get_pins [stage_macro_pins $sram_clock_pins]]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_sinks
foreach corner {slow fast} {
    read_spef -corner $corner $spef($corner)
}
report_check_types -max_slew -max_capacitance -violators > $build/signoff_eco_before.rpt
stage_timing_report $build/signoff_eco_timing_before.rpt {slow fast}
regexp {worst slack min (\S+)} [read_text $build/signoff_eco_timing_before.rpt] -> hold
puts "routed layout on sign-off's parasitics: hold $hold ns, limits broken [expr {[file size $build/signoff_eco_before.rpt] > 0 ? "yes" : "no"}]"

# repair within the margins of the route stage, then the touched nets are routed again around the rest
if {[file size $build/signoff_eco_before.rpt] > 0 || $hold < $fill_hold_margin} {
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -hold -hold_margin $fill_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/signoff_eco_drc.rpt -droute_end_iter $detail_iterations \
        -droute_time_limit $detail_time_limit
    filler_placement $fill_cells
    global_connect
}

check_antennas -report_file $build/final_antennas.rpt
detailed_route -check_only -output_drc $build/final_drc.rpt
check_wiring > $build/final_wiring.rpt
stage_check_supplies
stage_check_macros

stage_save $build final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
stage_timing_report $build/final_timing.rpt {slow fast}
