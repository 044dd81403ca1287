source flow/swcore/setup.tcl

set corner $::env(SWCORE_CORNER)
set views $build/views
file mkdir $views
kit_read_liberty $macros $corner

# The routed design, once it is newer than the placement, gives the views its tree and extracted wires, so that
# the chip can balance its own tree against the partition's insertion delay. Before that the placed design gives
# them with ideal clocks
set routed [expr {[file exists $build/final.odb] && [file mtime $build/final.odb] >= [file mtime $build/place.odb]}]
if {$routed} {
    read_db $build/final.odb
    set ::clock_tree_built 1
    stage_read_constraints constraints/swcore_views.sdc
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
} else {
    read_db $build/place.odb
    kit_parasitics
    stage_read_constraints constraints/swcore_views.sdc
    estimate_parasitics -placement
}
puts "views of the [expr {$routed ? "routed" : "placed"}] design at the $corner corner"

set name [dict get {slow slow typical typ fast fast} $corner]
write_timing_model -library_name swcore_$name $views/swcore_$name.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/swcore.lef
}
