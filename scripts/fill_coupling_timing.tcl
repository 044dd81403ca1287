# flat timing of one mode and corner, then every endpoint's slack: sta -exit scripts/fill_coupling_timing.tcl
source scripts/flat_timing.tcl

if {![info exists endpoints] || ![dict size $endpoints]} {
    puts "FAIL $mode $corner: flat timing found no endpoint"
    exit 1
}
set channel [open $reports/endpoints.tsv w]
dict for {kind ends} $endpoints {
    foreach end $ends {
        lassign $end slack start_name end_name
        puts $channel [join [list $kind [ns $slack] $end_name $start_name] \t]
    }
}
close $channel
puts "endpoints $mode $corner: [llength [dict get $endpoints setup]] setup, [llength [dict get $endpoints hold]] hold"
