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

# the nets of the worst setup path, from its endpoint back to its startpoint, for the fault case
set nets {}
if {[dict exists $endpoints setup]} {
    lassign [lindex [lsort -real -index 0 [dict get $endpoints setup]] 0] slack start_name end_name
    set to [get_pins -quiet $end_name]
    if {$to eq ""} {
        set to [get_ports -quiet $end_name]
    }
    set path_end [lindex [find_timing_paths -path_delay max -to $to] 0]
    if {$path_end ne ""} {
        foreach pin [[$path_end path] pins] {
            set net [$pin net]
            if {$net ne "NULL" && [get_full_name $net] ni $nets} {
                lappend nets [get_full_name $net]
            }
            if {[get_full_name $pin] eq $start_name} break
        }
    }
}
write_lines $reports/worst_setup_nets.txt $nets
puts "endpoints $mode $corner: [llength [dict get $endpoints setup]] setup, [llength [dict get $endpoints hold]] hold"
