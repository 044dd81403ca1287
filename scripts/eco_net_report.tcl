# fanout, load and slew of the nets that an ECO touched, on sign-off's netlist and extraction of one level at one
# corner: sta -exit scripts/eco_net_report.tcl, run from the project root
set top $::env(ECO_NETS_TOP)
set nets_report $::env(ECO_NETS_LIST)
set out $::env(ECO_NETS_OUT)
set max_fanout 8
set max_slew $::env(ECO_NETS_MAX_SLEW)
set failures {}

if {[catch {
    foreach library $::env(ECO_NETS_LIBERTY) {
        read_liberty $library
    }
    read_verilog $::env(ECO_NETS_NETLIST)
    link_design $top
    source $::env(ECO_NETS_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(ECO_NETS_SPEF)

    set names {}
    set channel [open $nets_report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^net (\S+) fanout \d+$} $line -> name]} {
            lappend names $name
        }
    }
    close $channel
    if {![llength $names]} {
        error "no touched nets in $nets_report"
    }

    set channel [open $out w]
    puts $channel "net\tfanout\tload_pf\tslew_ns"
    foreach name $names {
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
            error "net $name is not in $::env(ECO_NETS_NETLIST)"
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        sta::redirect_string_begin
        report_net -digits 4 $name
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> - load]} {
            error "no capacitance of net $name"
        }
        set slew 0.0
        foreach pin $loads {
            set value [get_property $pin slew_max]
            if {$value > $slew} {
                set slew $value
            }
        }
        puts $channel [join [list $name [llength $loads] [format %.4f $load] [format %.3f $slew]] \t]
        if {[llength $loads] > $max_fanout || $slew > $max_slew} {
            lappend failures "$name: fanout [llength $loads], slew [format %.3f $slew] ns"
        }
    }
    close $channel
} message]} {
    puts "FAIL ECO net report: $message"
    exit 1
}
foreach failure $failures {
    puts "FAIL ECO net report: $failure, over $max_fanout loads or $max_slew ns"
}
puts "ECO net report: [llength $names] nets in $out"
exit [expr {[llength $failures] > 0}]
