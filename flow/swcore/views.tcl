source flow/swcore/setup.tcl

set corner $::env(SWCORE_CORNER)
set views $build/views
file mkdir $views
kit_read_liberty $macros $corner
read_db $build/place.odb
kit_parasitics
stage_read_constraints constraints/swcore_views.sdc
estimate_parasitics -placement

set name [dict get {slow slow typical typ fast fast} $corner]
write_timing_model -library_name swcore_$name $views/swcore_$name.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/swcore.lef
}
