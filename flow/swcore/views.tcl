source flow/swcore/setup.tcl

set corner $::env(SWCORE_CORNER)
set views $build/views
file mkdir $views
kit_read_liberty $macros $corner

if {$::env(SWCORE_VIEWS_FROM) eq "final"} {
    read_db $build/final.odb
    set ::clock_tree_built 1
    stage_read_constraints constraints/swcore_views.sdc
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
} elseif {$::env(SWCORE_VIEWS_FROM) eq "placed"} {
    read_db $build/place.odb
    kit_parasitics
    stage_read_constraints constraints/swcore_views.sdc
    estimate_parasitics -placement
} else {
    error "views from $::env(SWCORE_VIEWS_FROM): final or placed"
}
puts "views of the $::env(SWCORE_VIEWS_FROM) layout at the $corner corner"

set name [dict get {slow slow typical typ fast fast} $corner]
write_timing_model -library_name swcore_$name $views/swcore_$name.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/swcore.lef
}
