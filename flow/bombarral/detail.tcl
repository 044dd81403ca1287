set corners {slow fast}
source flow/bombarral/setup.tcl
source flow/bombarral/budgets.tcl

# The detailed route starts only on a global route whose overflow lies within the adjusted capacity's reserve,
# every edge with free real tracks, and on a timing that is nearly met
set overflow_limit 200
set setup_floor -0.1
set hold_floor -0.05
set overflow [read_text $build/route_overflow.rpt]
if {![regexp {final overflow (\d+) tracks on \d+ gcell edges, (\d+) edges short of real tracks} $overflow -> over short]} {
  error "no final overflow in $build/route_overflow.rpt"
}
if {$over > $overflow_limit || $short > 0} {
  error "global route leaves $over tracks over the cut capacity and $short edges short of real tracks, at most $overflow_limit and none allowed"
}
set timing [read_text $build/route_timing.rpt]
regexp {worst slack max (\S+)} $timing -> setup
regexp {worst slack min (\S+)} $timing -> hold
if {$setup < $setup_floor || $hold < $hold_floor} {
  error "global route timing too far from met: setup $setup ns, hold $hold ns"
}

read_db $build/route.odb
kit_parasitics
stage_read_constraints $sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]

# detailed route, stopped after the time limit with its markers left for the report
set iterations 64
set time_limit 2700
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $build/detail_drc.rpt -droute_end_iter $iterations -droute_time_limit $time_limit -verbose 1

# antennas left after the router's own cure get diodes and one more route
check_antennas -report_file $build/detail_antennas_first.rpt
if {[file size $build/detail_antennas_first.rpt] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  global_connect
  detailed_placement
  detailed_route -output_drc $build/detail_drc.rpt -droute_end_iter $iterations -droute_time_limit $time_limit -verbose 1
}
check_antennas -report_file $build/detail_antennas.rpt

# plain fill cells, since the decap cells break Metal1 spacing against the rails of their neighbours; the keep-out
# has no rows, so no filler lands in it
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
stage_check_supplies
stage_check_macros

set keepout [[lindex [$block getObstructions] 0] getBBox]
set inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
    incr inside
  }
}
if {$inside} {
  error "$inside instances lie in the keep-out"
}

detailed_route -check_only -output_drc $build/detail_drc.rpt
check_wiring > $build/detail_wiring.rpt

stage_save $build detail

define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
stage_timing_report $build/detail_timing.rpt $corners
rmii_budgets $build/detail_timing.rpt $corners
report_design_area
