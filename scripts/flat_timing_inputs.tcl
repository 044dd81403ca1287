# usage: tclsh scripts/flat_timing_inputs.tcl OUT CHIP_NETLIST PARTITION_NETLIST CHIP_SPEF_DIR PARTITION_SPEF_DIR CORNER...
lassign $argv out chip_netlist partition_netlist chip_spef_dir partition_spef_dir
set corners [lrange $argv 5 end]

proc fail {message} {
    puts "FAIL flat timing inputs: $message"
    exit 1
}

proc slurp {path} {
    set channel [open $path]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return $text
}

proc spit {path text} {
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $text
    close $channel
}

# each input is copied once, so that a layout rebuilt during the run cannot mix two versions
set missing {}
foreach path [list $chip_netlist $partition_netlist] {
    if {![file isfile $path]} { lappend missing $path }
}
foreach corner $corners {
    foreach folder [list $chip_spef_dir $partition_spef_dir] {
        if {![file isfile $folder/$corner.spef]} { lappend missing $folder/$corner.spef }
    }
}
if {[llength $missing]} {
    fail "missing [join $missing {, }]"
}
if {![llength $corners]} {
    fail "no corner given"
}
file mkdir $out

# the timer reads a SPEF node NAME:INDEX as an instance's pin before it tries a net, so where a buffer and
# the net it drives share a name (clk_core_east_5) the net loses every inner node (STA-1652) and its loads
# keep no wire. Such instances are renamed in the copies of the netlist and of the SPEF name map
proc shared_names {spef} {
    set start [string first "\n*NAME_MAP" $spef]
    if {$start < 0} {
        return {}
    }
    set stop [string first "\n*D_NET" $spef $start]
    set ports [string first "\n*PORTS" $spef $start]
    if {$ports >= 0 && $ports < $stop} {
        set stop $ports
    }
    set names {}
    foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $spef $start $stop]] {
        dict lappend names $name $index
    }
    set nets {}
    foreach {line index} [regexp -all -inline {\n\*D_NET \*(\d+) } [string range $spef $stop end]] {
        dict set nets $index 1
    }
    set shared {}
    dict for {name indices} $names {
        if {[llength $indices] < 2} continue
        set net_indices {}
        set other_indices {}
        foreach index $indices {
            if {[dict exists $nets $index]} {
                lappend net_indices $index
            } else {
                lappend other_indices $index
            }
        }
        if {[llength $net_indices] == 1} {
            dict set shared $name $other_indices
        }
    }
    return $shared
}

proc renamed {name} {
    return ${name}_cell
}

proc rename_in_spef {spef shared} {
    set start [string first "\n*NAME_MAP" $spef]
    set stop [string first "\n*D_NET" $spef $start]
    set mapping {}
    dict for {name indices} $shared {
        foreach index $indices {
            lappend mapping "*$index $name\n" "*$index [renamed $name]\n"
        }
    }
    set map_text [string map $mapping [string range $spef $start $stop]]
    return [string range $spef 0 $start-1]$map_text[string range $spef $stop+1 end]
}

proc rename_in_netlist {netlist names path} {
    foreach name $names {
        if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
            fail "$path: cannot rename the instance $name, whose name needs escaping"
        }
        set new_name [renamed $name]
        if {[regexp "\[^A-Za-z0-9_\$\]$new_name\[^A-Za-z0-9_\$\]" $netlist]} {
            fail "$path: $new_name is taken"
        }
        if {[regsub -all -line "^(\\s*\[A-Za-z_\]\\w*\\s+)${name}(\\s*\\()" $netlist "\\1${new_name}\\2" netlist] != 1} {
            fail "$path: no single instance $name"
        }
    }
    return $netlist
}

# The timer joins a net that crosses a partition pin from both files, but keeps only the grounded part of the
# partition's side: coupling to its other nets was lost on every port net (up to 8 fF on a 20 fF net, 40 ps
# of hold at the slow corner). Coupling counts as grounded in this timer anyway, so on port nets it is
# written as ground capacitance at the node that the net owns
proc ground_port_coupling {spef} {
    set pieces [split [string map [list "\n*D_NET " \x01] $spef] \x01]
    set result [list [lindex $pieces 0]]
    set grounded 0
    foreach piece [lrange $pieces 1 end] {
        set cap [string first "\n*CAP\n" $piece]
        set res [string first "\n*RES" $piece $cap]
        if {$cap < 0 || [string first "\n*P " [string range $piece 0 $cap]] < 0} {
            lappend result $piece
            continue
        }
        if {$res < 0} {
            set res [string first "\n*END" $piece $cap]
        }
        regexp {^(\S+)} $piece -> index
        set own [dict create]
        foreach {-> kind name} [regexp -all -inline -line {^\*(P|I) (\S+) } [string range $piece 0 $cap]] {
            dict set own $name 1
        }
        set lines {}
        foreach line [split [string range $piece $cap+6 $res] \n] {
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] == 4} {
                lassign $fields number first second value
                if {[dict exists $own $first] || [string equal -length [string length $index:] $index: $first]} {
                    set line "$number $first $value"
                } elseif {[dict exists $own $second] || [string equal -length [string length $index:] $index: $second]} {
                    set line "$number $second $value"
                } else {
                    fail "port net $index: coupling $number joins no node of its own"
                }
                incr grounded
            }
            lappend lines $line
        }
        lappend result [string range $piece 0 $cap+5][join $lines \n][string range $piece $res+1 end]
    }
    return [list [join $result "\n*D_NET "] $grounded]
}

if {[catch {
    set inputs [open $out/inputs.txt w]
    foreach {level netlist_path spef_dir} [list chip $chip_netlist $chip_spef_dir partition $partition_netlist $partition_spef_dir] {
        set shared {}
        foreach corner $corners {
            set spef [slurp $spef_dir/$corner.spef]
            set found [shared_names $spef]
            if {[dict size $shared] && [lsort [dict keys $found]] ne [lsort [dict keys $shared]]} {
                fail "$spef_dir: the corners' SPEF files name different nets"
            }
            set shared $found
            if {[dict size $shared]} {
                set spef [rename_in_spef $spef $shared]
            }
            if {$level eq "partition"} {
                lassign [ground_port_coupling $spef] spef grounded
                puts $inputs "$level grounded $corner $grounded coupling capacitors on port nets"
            }
            spit $out/${level}_$corner.spef $spef
            puts $inputs "$level spef $corner [file normalize $spef_dir/$corner.spef] [clock format [file mtime $spef_dir/$corner.spef] -format {%Y-%m-%d %H:%M}]"
        }
        set names [lsort [dict keys $shared]]
        spit $out/$level.v [rename_in_netlist [slurp $netlist_path] $names $netlist_path]
        puts $inputs "$level netlist [file normalize $netlist_path] [clock format [file mtime $netlist_path] -format {%Y-%m-%d %H:%M}]"
        puts $inputs "$level renamed [llength $names] $names"
        puts "$level: [file normalize $netlist_path], [llength $corners] SPEF files from [file normalize $spef_dir]"
        if {[llength $names]} {
            puts "$level: [llength $names] instances renamed to [renamed NAME], since their nets share their names ([lindex $names 0] ...)"
        }
    }
    close $inputs
} message]} {
    fail $message
}
