source flow/swcore/setup.tcl

# The release's last ECO mends hold and the electrical limits on sign-off's parasitics. At 8.0 ns a few setup
# paths read up to 0.2 ns worse on sign-off's extraction than on the flow's, so the grade adds a setup round on
# the same parasitics. The chip's metal fill, taken as grounded, costs the partition's long paths up to 0.22 ns,
# so the round aims 0.25 ns ahead
set parasitics $::env(SWCORE_SIGNOFF_PARASITICS)
foreach corner {slow fast} {
    set spef($corner) $parasitics/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
    if {![file exists $spef($corner)]} {
        error "no sign-off parasitics of the routed layout at $spef($corner)"
    }
}
set setup_margin 0.25
set fill_hold_margin 0.05

kit_read_corners $macros {slow fast}
read_db $build/signoff_eco.odb
kit_parasitics
set core_period 8.0
set ::clock_tree_built 1
stage_read_constraints constraints/swcore_common.sdc
set_dont_use $repair_dont_use
set sram_sinks [get_pins [stage_macro_pins $sram_clock_pins]]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_sinks
foreach corner {slow fast} {
    read_spef -corner $corner $spef($corner)
}
stage_timing_report $build/setup_eco_timing_before.rpt {slow fast}
regexp {worst slack max (\S+)} [read_text $build/setup_eco_timing_before.rpt] -> setup
puts "grade's setup round on sign-off's parasitics: setup $setup ns before"

# the touched nets are routed again around the rest
if {$setup < $setup_margin} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $fill_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/setup_eco_drc.rpt -droute_end_iter $detail_iterations \
        -droute_time_limit $detail_time_limit
    filler_placement $fill_cells
    global_connect
}
stage_timing_report $build/setup_eco_timing_after.rpt {slow fast}
regexp {worst slack max (\S+)} [read_text $build/setup_eco_timing_after.rpt] -> setup
puts "grade's setup round on sign-off's parasitics: setup $setup ns after"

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
