# one mode at one corner, sourced after the settings that scripts/board_timing.py writes for the session:
# libraries, layout, parasitics, sdc, root, reports, targets ({name side way clock ports} each)
set started [clock milliseconds]
file mkdir $reports

if {[catch {

    suppress_message STA 1212
    foreach library $libraries {
        read_liberty $library
    }
    read_db $layout

    # constraints from the project root, as sign-off reads them
    cd $root
    source $sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # the SPEF goes in after the SDC, since a load set later is timed wrongly until it is read again
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
    read_spef $parasitics
    sta::set_path_divider /

    # in sign-off's units, so that the two can be compared line by line
    set_cmd_units -time ns -capacitance fF -resistance kohm
    write_sdc -no_timestamp -digits 6 $reports/effective.sdc

    # the worst path of each target's ports, counted only where its port delay names the target's clock, since
    # the select also has a core clock reference for its synchronizer
    set options {-format full_clock_expanded -digits 6}
    sta::parse_report_path_options report_checks options full 0
    foreach target $targets {
        lassign $target name side way clock patterns
        set ports [get_ports $patterns]
        if {![llength $ports]} {
            error "$name: no port matches $patterns"
        }
        if {$way eq "from"} {
            set selection [list -from $ports -rise_to [get_clocks $clock]]
            set property startpoint_clock
        } else {
            set selection [list -to $ports]
            set property endpoint_clock
        }
        set worst {}
        set count 0
        foreach end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1000000 -endpoint_path_count 8] {
            set reference [get_property $end $property]
            if {[$end is_path_delay] || $reference in {NULL {}} || [get_full_name $reference] ne $clock} continue
            incr count
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        sta::redirect_file_begin $reports/$name.rpt
        if {$worst ne ""} {
            sta::report_path_ends [list $worst]
        }
        sta::redirect_file_end
        puts "$name: $count paths"
    }

} message]} {
    puts "FAIL $message"
    exit 1
}
puts "done in [expr {([clock milliseconds] - $started) / 1000}] s"
