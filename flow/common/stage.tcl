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

# STA-3793 is expected where the mode's case analysis ties inputs of a macro. It passes when every pin that it
# names holds a constant traced back to a set_case_analysis, and any other line is a gap
proc stage_check_constraints {report} {
    check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
    set gaps {}
    foreach line [split [string trim [read_text $report]] \n] {
        if {[regexp {STA-3793\].*: ([^:]+)\.$} $line -> names]} {
            set held 1
            foreach name [split [string map {" " ""} $names] ,] {
                set pin [get_pins -quiet $name]
                if {[llength $pin] != 1 || [sta::pin_sim_logic_value $pin] ni {0 1}} {
                    set held 0
                    continue
                }
                set cases [lmap start [get_fanin -to $pin -startpoints_only -trace_arcs all] {
                    expr {[sta::pin_case_logic_value $start] ne "X"}
                }]
                if {1 ni $cases} {
                    set held 0
                }
            }
            if {$held} continue
        }
        if {[string trim $line] ne ""} {
            lappend gaps $line
        }
    }
    if {[llength $gaps]} {
        error "constraints leave gaps:\n[join $gaps \n]"
    }
}

# every input other than a clock has a set_input_delay
proc stage_check_input_delays {report} {
    check_setup -verbose -no_input_delay > $report
    set text [string trim [read_text $report]]
    if {$text ne ""} {
        error "inputs without a delay:\n$text"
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

# every block instance fixed inside the die, on the site grid, and clear of the others
proc stage_check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set x0 [lindex [$row getOrigin] 0]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name leaves the die"
        }
        if {([$box xMin] - $x0) % $site_width} {
            lappend faults "$name is off the site grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
}

# clock pins of the edge-triggered registers of a clock, without macros and clock gates
proc stage_register_clock_pins {clock} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
        set gate 0
        foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend pins $pin
        }
    }
    return $pins
}

# the clock's arrival at each pin at one corner, midway between early and late, as {pin time}
proc stage_clock_arrivals {pins clock corner} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $clock at [get_full_name $pin] at the $corner corner"
        }
        lappend found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    return $found
}

# every supply pin shape of the named macros holds a via of its net's grid, since a strap that only runs
# alongside a shape passes check_power_grid as long as one other shape of the pin is joined
proc stage_check_macro_supplies {masters} {
    set block [ord::get_db_block]
    set vias {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                dict lappend vias [$net getName],[[$via getBottomLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set shapes 0
    set loose {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                incr shapes
                set key [[$iterm getNet] getName],[$layer getName]
                set joined 0
                if {[dict exists $vias $key]} {
                    foreach box [dict get $vias $key] {
                        lassign $box x0 y0 x1 y1
                        if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                            set joined 1
                            break
                        }
                    }
                }
                if {!$joined} {
                    lappend loose [format "%s/%s (%.2f %.2f)" [$inst getName] [[$iterm getMTerm] getName] \
                        [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]]]
                }
            }
        }
    }
    utl::info FLW 103 "[expr {$shapes - [llength $loose]}] of $shapes macro supply shapes hold a via"
    if {[llength $loose]} {
        error "[llength $loose] macro supply shapes hold no via:\n[join [lrange $loose 0 19] \n]"
    }
}

# worst and total slack of setup and hold, then each corner's worst paths by endpoint
proc stage_timing_report {report corners} {
    report_worst_slack -max -digits 3 > $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -max -digits 3 >> $report
    report_tns -min -digits 3 >> $report
    foreach corner $corners {
        foreach side {max min} {
            set channel [open $report a]
            puts $channel "\n$corner corner, [dict get {max setup min hold} $side]"
            close $channel
            report_checks -path_delay $side -scenes $corner -format slack_only -digits 3 >> $report
            report_checks -path_delay $side -scenes $corner -group_path_count 10 -format end -digits 3 >> $report
        }
    }
    report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 2 -fields {slew capacitance fanout} -digits 3 >> $report
}

# names of the pins of block instances whose pin names are listed, as instance/pin
proc stage_macro_pins {names} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $names} {
                lappend found [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $found
}
