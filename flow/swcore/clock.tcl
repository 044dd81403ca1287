source flow/swcore/setup.tcl

kit_read_corners $macros {slow fast}
read_db $build/place.odb
kit_parasitics
set core_period 8.51
stage_read_constraints constraints/swcore_common.sdc
set_dont_use $repair_dont_use

# the SRAM clock pins leave the net for a branch of their own, so that the tree builder does not balance them
# against the registers
set block [ord::get_db_block]
set clock_net [$block findNet clk_core]
set sram_net [odb::dbNet_create $block clk_core_sram]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        $iterm disconnect
        $iterm connect $sram_net
    }
}
puts "[llength $sram_pins] SRAM clock pins on their own branch"

# register tree
clock_tree_synthesis -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter $leaf_diameter \
    -buf_list $tree_buffers -root_buf $tree_root_buffer -max_skew $tree_skew -apply_ndr none
set register_root [lindex [$clock_net getITerms] 0]

# SRAM branch, split from the port beside the register tree's root
set db [ord::get_db]
set sram_root [odb::dbInst_create $block [$db findMaster $tree_root_buffer] clkbuf_sram_root]
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm X] connect $sram_net
lassign [[$register_root getInst] getLocation] x y
$sram_root setLocation $x $y
$sram_root setPlacementStatus PLACED
global_connect
detailed_placement
clock_tree_synthesis -clk_nets clk_core_sram -sink_clustering_size $leaf_fanout \
    -buf_list $tree_buffers -max_skew $tree_skew -apply_ndr none

# offset: buffers go ahead of the root of whichever branch is early, until the SRAM pins lead the registers'
# mean by about the aim at the slow corner
if {[llength [$clock_net getITerms]] != 2} {
    error "clk_core should feed two roots, it feeds [llength [$clock_net getITerms]] pins"
}
set register_pins [stage_register_clock_pins clk_core]
set sram_sinks [get_pins $sram_pins]
set tolerance 0.06
for {set round 0} {1} {incr round} {
    estimate_parasitics -placement
    set register_times [dict values [stage_clock_arrivals $register_pins clk_core slow]]
    set sram_times [dict values [stage_clock_arrivals $sram_sinks clk_core slow]]
    set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set sram_mean [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
    set offset [expr {$register_mean - $sram_mean}]
    puts [format "round %d: registers %.3f ns, SRAM pins %.3f ns, offset %.3f ns" $round $register_mean $sram_mean $offset]
    set miss [expr {$offset - $sram_offset}]
    if {abs($miss) <= $tolerance || $round == 12 || ($round > 0 && $miss * $last_miss < 0)} break
    set last_miss $miss
    set late [expr {$offset > $sram_offset ? [$sram_root findITerm A] : $register_root}]
    lassign [[$late getInst] getLocation] x y
    insert_buffer -buffer_cell $tree_delay_buffer -load_pins [[$late getInst] getName]/[[$late getMTerm] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkdly -net_name clk_core_delay
}
lassign $sram_offset_range least most
if {$offset < $least || $offset > $most} {
    error [format "SRAM offset %.3f ns outside %.2f to %.2f ns" $offset $least $most]
}
global_connect
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
stage_read_constraints constraints/swcore_common.sdc
set_dont_use $repair_dont_use

set_clock_uncertainty -hold $sram_hold_uncertainty $sram_sinks

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement

stage_check_constraints $build/cts_constraints.rpt
stage_check_supplies

estimate_parasitics -placement
stage_timing_report $build/cts_timing.rpt {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt
report_design_area

stage_save $build cts
