# the scan twin of a flop takes its name and connections, since the two masters differ in pins
# and cannot be swapped in place; scan enable joins the net of enable_port at once
proc scan_swap {twins enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} continue
        set twin [$db findMaster [dict get $twins $master]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $enable
        incr count
    }
    utl::info FLW 101 "scan_swap: $count flops on [$enable getName]"
    return $count
}

proc scan_flops {twins} {
    set scan [dict values $twins]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $scan} {
            lappend found $inst
        }
    }
    return $found
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains of equal length in horizontal bands from bottom to top, each band walked
# in turn east and west; chain i runs from scan_in[i] to scan_out[i]
proc scan_stitch {twins chains band in_port out_port} {
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu $band]
    set ordered {}
    foreach inst [scan_flops $twins] {
        lassign [scan_centre $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $row $key $inst]
    }
    set ordered [lmap item [lsort -integer -index 1 $ordered] {set item}]
    set ordered [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]
    set total [llength $ordered]
    if {$total < $chains} {
        error "scan_stitch: $total scan flops for $chains chains"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set input [$block findBTerm "$in_port\[$chain\]"]
        set output [$block findBTerm "$out_port\[$chain\]"]
        set feed [$input getNet]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block "$in_port\[$chain\]"]
            $input connect $feed
        }
        foreach inst [lrange $ordered $first $last] {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $feed
            set feed [scan_output_net $block [$inst findITerm Q]]
        }
        scan_drive_port $block $output $feed
        utl::info FLW 102 "scan_stitch: chain $chain from [$input getName] to [$output getName], [expr {$last - $first + 1}] flops"
    }
}

proc scan_output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# the port leaves its old driver, whose cone is removed where nothing else reads it
proc scan_drive_port {block port net} {
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} {
        scan_prune_net $old
    }
    $port connect $net
}

proc scan_prune_net {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] {
            scan_prune_net $input
        }
    }
}
