set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.rpt

# cell count by unit
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    dict incr units $unit
}
set report [open $out/cell_count.rpt w]
puts $report [format "%-32s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-32s %8d" $unit [dict get $units $unit]]
}
puts $report [format "%-32s %8d" total [llength [get_cells *]]]
close $report

write_netlist $out/synth.v
