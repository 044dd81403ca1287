# grade_map NAME RELEASE GRADE: wherever a script sets the global NAME to RELEASE, NAME holds GRADE instead. A
# write trace does the swap, so the release's scripts stay as they are and every swap is counted
set ::grade_maps {}
array set ::grade_swaps {}

proc grade_map {name release grade} {
    lappend ::grade_maps [list $name $release $grade]
    set ::grade_swaps($name,$release) 0
    trace add variable ::$name write [list grade_swap $name $release $grade]
}

proc grade_swap {name release grade args} {
    if {[set ::$name] eq $release} {
        set ::$name $grade
        incr ::grade_swaps($name,$release)
    }
}

# one line for each map: how often the script set the release's value, and the value at the end
proc grade_report {} {
    foreach map $::grade_maps {
        lassign $map name release grade
        set now [expr {[info exists ::$name] ? [set ::$name] : "(an argument)"}]
        puts "grade map: $name set $::grade_swaps($name,$release) times to the release's {$release}, held at {$grade}, ends at {$now}"
    }
}

# grade_map_argument PROC INDEX RELEASE GRADE: where a script calls its own proc PROC with RELEASE as argument
# INDEX (from 0), the proc gets GRADE instead. The proc is wrapped as soon as the script defines it
proc grade_map_argument {name index release grade} {
    lappend ::grade_maps [list $name.$index $release $grade]
    set ::grade_swaps($name.$index,$release) 0
    trace add execution proc leave [list grade_wrap $name $index $release $grade]
}

proc grade_wrap {name index release grade command code result operation} {
    if {$code != 0 || [lindex $command 1] ne $name} return
    rename ::$name ::grade_release_$name
    proc ::$name {args} [format {
        if {[llength $args] > %1$d && [lindex $args %1$d] eq {%2$s}} {
            lset args %1$d {%3$s}
            incr ::grade_swaps(%4$s.%1$d,%2$s)
        }
        uplevel 1 [list ::grade_release_%4$s {*}$args]
    } $index $release $grade $name]
}
