source flow/swcore/setup.tcl

set corner $::env(SWCORE_CORNER)
set views $build/views
file mkdir $views
kit_read_liberty $macros $corner

# The final views take sign-off's extraction of the final layout, as the chip's sign-off and flat timing
# do. Written from the flow's own extraction, which has neither the corner's RC nor coupling, they read
# input hold up to 0.14 ns and output setup up to 0.36 ns better than flat timing
if {$::env(SWCORE_VIEWS_FROM) eq "final"} {
    read_db $build/final.odb
    set ::clock_tree_built 1
    read_spef $::env(SWCORE_VIEWS_PARASITICS)/[dict get $kit_corners $corner].spef
    stage_read_constraints constraints/swcore_views.sdc
    set_propagated_clock [all_clocks]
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
write_timing_model -library_name swcore_$name $views/swcore_${name}_model.lib

# The chip bounds the reset inputs in shift mode by set_max_delay -ignore_clock_latency, which a model's
# checks cannot follow, since they count the inner clock latency in. These pins' setup and recovery checks
# get that latency back, measured as the slack that ideal clocks take from them
set bounded_inputs {rst_core_n rst_switch_n}
foreach pin $bounded_inputs {
    set_input_delay 0 -clock clk_core [get_ports $pin]
    dict set latency $pin [get_property [get_ports $pin] slack_max]
}
unset_propagated_clock [all_clocks]
set channel [open $views/swcore_${name}_bounded.tsv w]
foreach pin $bounded_inputs {
    puts $channel "$pin\t[format %.6f [expr {[dict get $latency $pin] - [get_property [get_ports $pin] slack_max]}]]"
}
close $channel

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/swcore.lef
}
