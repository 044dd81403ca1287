# one mode at one corner: sta -exit scripts/boundary_slack.tcl, run from the project root
set level $::env(BOUNDARY_LEVEL)
set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
set sdc $::env(BOUNDARY_SDC)
set inputs $::env(BOUNDARY_INPUTS)
set out $::env(BOUNDARY_OUT)
set partition u_swcore
set unloaded [expr {[info exists ::env(BOUNDARY_UNLOADED)] ? $::env(BOUNDARY_UNLOADED) : {}}]
set root [pwd]

proc name {object} {
    return [sta::get_full_name $object]
}

proc ns {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    return [format %.4f $value]
}

# the pad ring's and SRAMs' Liberty as sign-off reads them at this corner
proc corner_libraries {config corner} {
    set channel [open $config]
    set text [read $channel]
    close $channel
    foreach block [split [string map {[[ \x01} $text] \x01] {
        if {![regexp {^corner\]\]} $block] || ![regexp {name\s*=\s*"([^"]*)"} $block -> name] || $name ne $corner} continue
        if {![regexp {extra_lib\s*=\s*\[([^\]]*)\]} $block -> list]} {
            return {}
        }
        set paths {}
        foreach {-> path} [regexp -all -inline {"([^"]*)"} $list] {
            foreach {reference variable} [regexp -all -inline {\$\{?(\w+)\}?} $path] {
                set path [string map [list $reference $::env($variable)] $path]
            }
            lappend paths $path
        }
        return $paths
    }
    error "$config has no corner $corner"
}

proc sram_library {master corner} {
    lassign [split $corner _] process voltage
    set views [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_${process}_${voltage}_*.lib]
    if {[llength $views] != 1} {
        error "no single $process $voltage view of $master"
    }
    return [lindex $views 0]
}

# the leaf pins that only the boundary pin reaches: the loads inside the partition for an input, the loads
# outside it for an output, if any. A view's output pin gives no slack of its own that counts its paths in full
proc boundary_ends {pin level} {
    set pin_name [name $pin]
    if {[sta::pin_direction $pin] eq "input"} {
        if {$level eq "views"} {
            return [list $pin]
        }
        set net [get_nets -quiet $pin_name]
        set inside 1
    } else {
        set net [get_nets -quiet -of_objects $pin]
        set inside 0
    }
    if {[llength $net] != 1} {
        error "no single net at $pin_name"
    }
    set found {}
    foreach other [get_pins -quiet -of_objects $net] {
        if {[$other is_hierarchical] || $other eq $pin || [sta::pin_direction $other] ne "input"} continue
        if {[string match $::partition/* [name $other]] == $inside} {
            lappend found $other
        }
    }
    # a pin that the design leaves without load inside, named in BOUNDARY_UNLOADED, has no path to time
    if {![llength $found] && $inside} {
        if {[string range $pin_name [string length $::partition/] end] in $::unloaded} {
            return {}
        }
        error "$pin_name reaches no leaf pin inside the partition"
    }
    return $found
}

if {[catch {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
    foreach path [corner_libraries $::env(BOUNDARY_SIGNOFF_CONFIG) $corner] {
        read_liberty $path
    }
    if {$level eq "flat"} {
        set channel [open $inputs/partition.v]
        set masters [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+(?=\s)} [read $channel]]]
        close $channel
        foreach master $masters {
            read_liberty [sram_library $master $corner]
        }
        read_verilog $inputs/partition.v
    } elseif {$level eq "views"} {
        read_liberty $::env(BOUNDARY_VIEW)
    } else {
        error "level $level: flat or views"
    }
    read_verilog $inputs/chip.v
    link_design bombarral

    cd $root
    source $sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1

    # A pin's slack leaves out some of the pessimism removal that its paths get, and not alike at both levels.
    # Without the removal it is the worst path's slack at either level; boundary paths share only the chip's tree
    set sta_crpr_enabled 0
    read_spef $inputs/chip_$corner.spef
    if {$level eq "flat"} {
        read_spef -path $partition $inputs/partition_$corner.spef
    }

    set channel [open $out w]
    puts $channel "pin\tdirection\tmax\tmin"
    foreach pin [get_pins -of_objects [get_cells $partition]] {
        set pin_name [name $pin]
        set direction [sta::pin_direction $pin]
        if {$direction ni {input output}} continue
        set ends [boundary_ends $pin $level]
        if {1 in [lmap end $ends { sta::is_clock $end }]} continue
        set worst {}
        foreach side {max min} {
            set slack ""
            foreach end $ends {
                set value [get_property $end slack_$side]
                if {[ns $value] ne "none" && ($slack eq "" || $value < $slack)} {
                    set slack $value
                }
            }
            lappend worst [ns $slack]
        }
        puts $channel [join [list [string range $pin_name [string length $partition/] end] $direction {*}$worst] \t]
    }
    close $channel
} message]} {
    puts "FAIL boundary slack $level $mode $corner: $message"
    exit 1
}
puts "done boundary slack $level $mode $corner"
