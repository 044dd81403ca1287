source flow/swcore/setup.tcl
source flow/eco/reconnect.tcl

# ECO 1 on the released routed partition: the clock gates' test enables move from test_mode to scan_en in metal.
# Here test_mode feeds nothing but the gates, so its whole buffer tree moves at its root
set start $::env(SWCORE_ECO1_START)
set gate_count 345
set max_fanout 8

kit_read_corners $macros {slow fast}
read_db $start
kit_parasitics
set block [ord::get_db_block]
set test_net [[$block findBTerm test_mode] getNet]
set scan_net [[$block findBTerm scan_en] getNet]

# each sub-tree on the test_mode port must serve gates alone, and scan_en must take every one of them
set roots [eco_loads $test_net]
foreach root $roots {
    if {![eco_gates_only $root]} {
        error "the test_mode sub-tree at [eco_pin_name $root] feeds more than clock gates' test enables"
    }
}
set free [expr {$max_fanout - [llength [eco_loads $scan_net]]}]
if {[llength $roots] > $free} {
    error "scan_en has $free free loads for [llength $roots] test_mode sub-trees"
}
foreach root $roots {
    eco_move $root $scan_net
}

set gates [eco_gate_roots]
if {[dict keys $gates] ne [list scan_en] || [llength [dict get $gates scan_en]] != $gate_count} {
    error "clock gates by root after the ECO: [dict map {net names} $gates {llength $names}]"
}
utl::info ECO 2 "[llength [dict get $gates scan_en]] clock gates reach scan_en, [llength $roots] sub-trees moved"

# only the two touched nets are routed again; the fill cells stay, since no cell moves
eco_reroute [list $test_net $scan_net] $route_layers $layer_adjustments $build/eco1_drc.rpt $detail_iterations \
    $detail_time_limit

check_antennas -report_file $build/final_antennas.rpt
detailed_route -check_only -output_drc $build/final_drc.rpt
check_wiring > $build/final_wiring.rpt
check_placement
stage_check_supplies
stage_check_macros

stage_save $build final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# the moved nets' load and slew, and scan_en at the gates in shift, on the flow's extraction
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
stage_read_constraints constraints/swcore_eco1_shift.sdc
set_propagated_clock [all_clocks]
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp_*" *] -filter "name == SCE"]
set channel [open $build/eco1_nets.rpt w]
foreach net [list $scan_net {*}[lmap root $roots {$root getNet}]] {
    set name [$net getName]
    set loads [llength [eco_loads $net]]
    puts $channel "net $name fanout $loads"
}
close $channel
report_net -digits 3 [$scan_net getName] >> $build/eco1_nets.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/eco1_nets.rpt
set channel [open $build/eco1_enables.rpt w]
foreach corner {slow fast} {
    foreach side {max min} {
        puts $channel "$corner corner, [dict get {max setup min hold} $side]"
        close $channel
        report_checks -path_delay $side -scenes $corner -to $enables -format slack_only -digits 3 >> $build/eco1_enables.rpt
        report_checks -path_delay $side -scenes $corner -to $enables -digits 3 >> $build/eco1_enables.rpt
        set channel [open $build/eco1_enables.rpt a]
    }
}
close $channel
