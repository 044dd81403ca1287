source flow/swcore/setup.tcl

kit_read_corners $macros {slow fast}
read_db $build/cts.odb
kit_parasitics
set core_period 8.51
set ::clock_tree_built 1
stage_read_constraints constraints/swcore_common.sdc
set_dont_use $repair_dont_use

set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the router's own table of use and overflow by layer goes into the report
utl::teeStringBegin
global_route -congestion_report_file $build/route_congestion.rpt -allow_congestion -verbose
set text [utl::teeStringEnd]
set table [string range $text [string last "Final congestion report" $text] end]
set channel [open $build/route_overflow.rpt w]
puts $channel [join [regexp -all -inline -line {^(?:Layer +Resource|Metal\d +\d|Total +\d|\[INFO GRT-0018\]).*$} $table] \n]
close $channel

estimate_parasitics -global_routing
stage_timing_report $build/route_timing_first.rpt {slow fast}

# hold and setup again on the routes' parasitics, with the same margins as after the tree
set sram_sinks [get_pins [stage_macro_pins $sram_clock_pins]]
global_route -start_incremental
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_sinks

# every port that switches meets a buffer
buffer_ports -inputs -outputs

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair leaves alone the buffer trees that carry a tie cell's constant to the unused resets of flops and the
# SRAMs' bit masks, but sign-off holds those nets to the slew limit too, so their buffers and inverters get the
# drive of size 4
set constant_drivers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_[12]$} [[$inst getMaster] getName] -> kind]} continue
    set output [get_pins -quiet [list [$inst getName]/[expr {$kind eq "buf" ? "X" : "Y"}]]]
    if {[llength $output] != 1 || [sta::pin_sim_logic_value $output] ni {0 1}} continue
    replace_cell [get_cells [list [$inst getName]]] sg13g2_${kind}_4
    incr constant_drivers
}
puts "$constant_drivers drivers of constant nets set to size 4"
global_connect
detailed_placement
check_placement
utl::teeStringBegin
global_route -end_incremental
set text [utl::teeStringEnd]

# the overflow that the detailed router inherits, against the cut capacity and against the real tracks
set over 0
set edges 0
set short 0
foreach {line edges over} [regexp -all -inline {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $text] {}
if {![regexp {all have free tracks} $text] && $over > 0} {
    set short 1
}
set channel [open $build/route_overflow.rpt a]
puts $channel "final overflow $over tracks on $edges gcell edges, short of real tracks: [expr {$short ? "yes" : "no"}]"
close $channel

repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement

estimate_parasitics -global_routing
stage_timing_report $build/route_timing.rpt {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_electrical.rpt
check_antennas -report_file $build/route_antennas.rpt
report_design_area

stage_save $build route
write_verilog $build/routed.v
