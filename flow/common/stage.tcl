# a warning while the constraints are read means a name matched nothing or a command did nothing
proc stage_read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error "constraints $sdc: $message"
    }
    set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]
    if {[llength $warnings]} {
        error "constraints $sdc:\n[join $warnings \n]"
    }
}

proc stage_check_constraints {report} {
    check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
    set text [string trim [read_text $report]]
    if {$text ne ""} {
        error "constraints leave gaps:\n$text"
    }
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc stage_check_supplies {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins unconnected, first [lrange $loose 0 4]"
    }
}

proc stage_save {build name} {
    write_db $build/$name.odb
}

proc stage_worst_slack {report} {
    report_worst_slack -max -digits 3 > $report
    report_tns -digits 3 >> $report
    report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
}
