# deliberate test bug: one clock gate of the partition's ECO layout keeps its test enable on test_mode
source flow/common/kit.tcl

set layout build/swcore_eco1/final.def
if {[info exists ::env(GATE_FAULT_LAYOUT)]} {
    set layout $::env(GATE_FAULT_LAYOUT)
}
set copy $layout
if {[info exists ::env(GATE_FAULT_COPY)]} {
    set copy $::env(GATE_FAULT_COPY)
}

kit_read_lef {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
read_def $layout
set block [ord::get_db_block]

# the first gate by name back on the test_mode port
set names [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {$inst getName} else continue
}]]
if {![llength $names]} {
    error "no clock gate in $layout"
}
set gate [$block findInst [lindex $names 0]]
set test_net [[$block findBTerm test_mode] getNet]
if {$test_net eq "NULL"} {
    error "the test_mode port of $layout has no net"
}
set enable [$gate findITerm SCE]
set old_net [[$enable getNet] getName]
$enable disconnect
$enable connect $test_net
puts "left behind: [$gate getName]"
puts "SCE moved from net $old_net to net [$test_net getName]"

write_def $copy
