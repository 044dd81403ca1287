source flow/swcore/setup.tcl

# The detailed route starts only on a global route that keeps to the tracks and a timing that is nearly met.
# A few tracks over the cut capacity, on edges that still have free tracks, are left to the detailed router
set overflow [read_text $build/route_overflow.rpt]
if {![regexp {final overflow (\d+) tracks on \d+ gcell edges, short of real tracks: (\w+)} $overflow -> over short]} {
    error "no final overflow in $build/route_overflow.rpt"
}
if {$over > $detail_overflow_limit || $short ne "no"} {
    error "global route leaves $over tracks over the cut capacity (short of real tracks: $short), at most $detail_overflow_limit allowed"
}
set timing [read_text $build/route_timing.rpt]
regexp {worst slack max (\S+)} $timing -> setup
regexp {worst slack min (\S+)} $timing -> hold
if {$setup < $detail_setup_floor || $hold < $detail_hold_floor} {
    error "global route timing too far from met: setup $setup ns, hold $hold ns"
}

kit_read_corners $macros {slow fast}
read_db $build/route.odb
kit_parasitics
set core_period 8.51
set ::clock_tree_built 1
stage_read_constraints constraints/swcore_common.sdc
set_dont_use $repair_dont_use

# detailed route, stopped after detail_time_limit with its markers left for the report
set_routing_layers -signal $route_layers -clock $route_layers
detailed_route -output_drc $build/detail_drc.rpt -droute_end_iter $detail_iterations -droute_time_limit $detail_time_limit \
    -verbose 1

# antennas left after the router's own cure get diodes and one more route
check_antennas -report_file $build/detail_antennas_first.rpt
if {[file size $build/detail_antennas_first.rpt] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    global_connect
    detailed_placement
    detailed_route -output_drc $build/detail_drc.rpt -droute_end_iter $detail_iterations -droute_time_limit $detail_time_limit \
        -verbose 1
}
check_antennas -report_file $build/detail_antennas.rpt

# plain fill cells, since the decap cells break Metal1 spacing against the rails of their neighbours
filler_placement $fill_cells
global_connect
check_placement
stage_check_supplies
stage_check_macros

detailed_route -check_only -output_drc $build/detail_drc.rpt
check_wiring > $build/detail_wiring.rpt

stage_save $build detail

define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
stage_timing_report $build/detail_timing.rpt {slow fast}
report_design_area
