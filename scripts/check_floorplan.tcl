# clock gates' test enables on an ECO layout, at the partition or at the chip
if {[info exists ::env(GATES_CHECKED)]} {
    set layout $::env(GATES_CHECKED)
    set level $::env(GATES_LEVEL)
    set expected [dict get {swcore 345 bombarral 216} $level]
    if {![file readable $layout]} {
        puts "FAIL  $level: no layout at $layout"
        exit 1
    }
    if {[file extension $layout] eq ".odb"} {
        set failed [catch {read_db $layout} message]
    } else {
        set failed [catch {
            foreach lef $::env(GATES_LEF) {
                read_lef $lef
            }
            read_def $layout
        } message]
    }
    if {$failed || [ord::get_db_block] eq "NULL"} {
        puts "FAIL  $level: $layout could not be read ($message)"
        exit 1
    }
    set block [ord::get_db_block]

    # the partition's gates hang on its own ports, the chip's on the core side of its pads
    proc enable_source {block level name} {
        if {$level eq "swcore"} {
            if {[$block findBTerm $name] eq "NULL"} {
                return ""
            }
            return "port $name"
        }
        set pads [lmap inst [$block getInsts] {
            if {[string match u_pad_${name}* [$inst getName]] && [string match sg13g2_IOPadIn* [[$inst getMaster] getName]]} {
                set inst
            } else continue
        }]
        if {[llength $pads] != 1} {
            return ""
        }
        return "pin [[lindex $pads 0] getName] p2c"
    }
    set scan_root [enable_source $block $level scan_en]
    set test_root [enable_source $block $level test_mode]
    if {$scan_root eq ""} {
        puts "FAIL  $level: no single scan_en [expr {$level eq "swcore" ? "port" : "input pad"}] in $layout"
        exit 1
    }

    # the first driver behind a net that is neither a buffer nor an inverter, or the input port, with the
    # inversions on the way
    proc enable_root {net} {
        set inversions 0
        set seen {}
        while {1} {
            if {$net eq "NULL"} {
                return [list "no net" $inversions]
            }
            if {$net in $seen} {
                return [list "a loop at net [$net getName]" $inversions]
            }
            lappend seen $net
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] in {INPUT INOUT}} {
                    return [list "port [$bterm getName]" $inversions]
                }
            }
            set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
            if {[llength $drivers] != 1} {
                return [list "net [$net getName] with [llength $drivers] drivers" $inversions]
            }
            set driver [lindex $drivers 0]
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} {
                return [list "pin [$inst getName] [[$driver getMTerm] getName]" $inversions]
            }
            if {$kind eq "inv"} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        }
    }

    set gates [lsort [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {$inst getName} else continue
    }]]
    set roots [dict create $scan_root 0]
    if {$test_root ne ""} {
        dict set roots $test_root 0
    }
    set astray {}
    foreach gate $gates {
        lassign [enable_root [[[$block findInst $gate] findITerm SCE] getNet]] root inversions
        if {$inversions % 2} {
            set root "$root, inverted"
        }
        dict incr roots $root
        if {$root ne $scan_root} {
            lappend astray $gate
            puts "FAIL  $level gate $gate: test enable from $root"
        }
    }
    puts "$level: [llength $gates] clock gates (sg13g2_slgcp_1), $expected expected"
    dict for {root count} $roots {
        puts "$level: $count from $root"
    }
    if {[llength $gates] != $expected} {
        puts "FAIL  $level: [llength $gates] clock gates where $expected were expected"
    }
    if {[llength $astray] || [llength $gates] != $expected} {
        puts "FAIL  $level: [llength $astray] of [llength $gates] clock gates take their test enable from elsewhere than scan_en"
        exit 1
    }
    puts "PASS  $level: all $expected clock gates take their test enable from scan_en"
    exit 0
}

source flow/swcore/setup.tcl

read_db $::env(SWCORE_CHECKED)
set block [ord::get_db_block]
set failures 0

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# outline
set die [$block getDieArea]
set side [um [$die dx]]
check {[$die dx] == [$die dy]} "partition is square"
check {$side >= 1330 && $side <= 1460} "side $side um within 1330 to 1460"

# signal pins facing a point: the edge of the macro that holds its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]
    if {$high_y - $low_y < [$box dy] / 10 && $high_x - $low_x > [$box dx] / 2} {
        return [expr {abs($low_y - [$box yMin]) < abs($low_y - [$box yMax]) ? "south" : "north"}]
    }
    return [expr {abs($low_x - [$box xMin]) < abs($low_x - [$box xMax]) ? "west" : "east"}]
}

# macros and their orientations
set banks [macros_of $bank_master]
set ways [macros_of $way_master]
set link [macros_of $link_master]
check {[llength $banks] == 4 && [llength $ways] == 2 && [llength $link] == 1} "4 banks, 2 filter ways, 1 link RAM"
set expected {0 {R0 south north} 1 {R270 west east} 2 {MX north south} 3 {R90 east west}}
foreach {index spec} $expected {
    lassign $spec orient facing side_name
    set bank [macro_by_index $banks bank $index]
    set box [$bank getBBox]
    check {[$bank getOrient] eq $orient} "bank $index is $orient ([$bank getOrient])"
    check {[pin_edge $bank] eq $facing} "bank $index pins face $facing, towards the crossbar"
    check {[$bank getPlacementStatus] in {FIRM LOCKED COVER}} "bank $index is fixed"
}
lassign [list [macro_by_index $banks bank 0] [macro_by_index $banks bank 1] [macro_by_index $banks bank 2] [macro_by_index $banks bank 3]] north east south west
set centre_box [list [[$west getBBox] xMax] [[$south getBBox] yMax] [[$east getBBox] xMin] [[$north getBBox] yMin]]

# mouths against their wire counts
set gaps [dict create \
    north [um [expr {[[$east getBBox] xMin] - [[$north getBBox] xMax]}]] \
    east [um [expr {[[$east getBBox] yMin] - [[$south getBBox] yMax]}]] \
    south [um [expr {[[$south getBBox] xMin] - [[$west getBBox] xMax]}]] \
    west [um [expr {[[$north getBBox] yMin] - [[$west getBBox] yMax]}]]]
foreach {mouth spec} $mouths {
    lassign $spec edge direction patterns
    set wires 0
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                incr wires
                break
            }
        }
    }
    set tracks [expr {$direction eq "vertical" ? $vertical_tracks_per_um : $horizontal_tracks_per_um}]
    set gap [dict get $gaps $mouth]
    set share [expr {$wires / ($gap * $tracks)}]
    check {$gap >= 180 && $gap <= 470} "$mouth mouth [format %.1f $gap] um within 180 to 470"
    check {$share <= $track_share} "$mouth mouth carries $wires wires on [format %.0f [expr {100 * $share}]]% of its tracks"
}

# inner macros close no mouth
foreach inst [concat $ways $link] {
    set box [$inst getBBox]
    lassign $centre_box x0 y0 x1 y1
    check {[$box xMin] > $x0 && [$box yMin] > $y0 && [$box xMax] < $x1 && [$box yMax] < $y1} "[$inst getName] lies inside the crossbar area"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is fixed"
}
check {[pin_edge [macro_by_index $ways way 0]] eq "north" && [pin_edge [macro_by_index $ways way 1]] eq "south"} "filter ways face each other"
check {[pin_edge $link] eq "south"} "link RAM faces the south band, under way 0"

# keep-outs
set macro_boxes [lmap inst [concat $banks $ways $link] {$inst getBBox}]
set intruders 0
set outside 0
set cell_area 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
    }
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
            incr intruders
        }
    }
}
check {$intruders == 0} "no cell over a macro ($intruders)"
check {$outside == 0} "no cell outside the partition ($outside)"

# utilization of the rows, which leave out the macros, their keep-outs and the edge margins
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set utilization [expr {$cell_area / $row_area}]
set placed_limit [expr {$logic_density - 0.02}]
check {$utilization <= $placed_limit} "cells fill [format %.1f [expr {100 * $utilization}]]% of the rows, at most [format %.0f [expr {100 * $placed_limit}]]% before the clock tree"

# pins on their mouth's edge
proc pin_side {bterm die} {
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}
foreach {mouth spec} $mouths {
    lassign $spec edge direction patterns
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [pin_side $bterm $die] ne $edge} {
                lappend wrong [$bterm getName]
            }
        }
    }
    check {![llength $wrong]} "$mouth pins on the $edge edge ([llength $wrong] astray: [lrange $wrong 0 3])"
}
set register_pins 0
set astray 0
foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]] && ![string match bist_* [$bterm getName]]} continue
    incr register_pins
    if {[[$bterm getBBox] xMin] < [$die xMax] / 2} {
        incr astray
    }
}
check {$register_pins > 0 && $astray == 0} "register and memory test pins at the north-east ($astray of $register_pins west of the middle)"

# routing layers
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set high 0
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins [[$box getTechLayer] getName]
            } elseif {$level > $top_signal} {
                incr high
            }
        }
    }
}
check {$high == 0} "signal pins on Metal5 or below"
check {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "TopMetal1"} "supply pins on TopMetal1 ([lsort -unique $supply_pins])"
check {[$block getMaxRoutingLayer] <= $top_signal} "signal routing stops at Metal5"

# loads of a net, seen through buffers and inverters, with the number of inversions on the way
proc loads_through {net} {
    set found {}
    set stack [list [list $net 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net inversions
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName] kind]} {
                set turn [expr {[string match *inv* $kind] ? 1 : 0}]
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend stack [list [$out getNet] [expr {$inversions + $turn}]]
                    }
                }
            } else {
                lappend found [list $iterm $inversions $net]
            }
        }
    }
    return $found
}

# scan chains
set flops [scan_flops $scan_twins]
set seen [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end [$block findBTerm "scan_out\[$chain\]"]
    set inverted 0
    while {1} {
        set next ""
        foreach load [loads_through $net] {
            lassign $load iterm inversions
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
                incr inverted $inversions
            }
        }
        if {$next eq "" || [dict exists $seen [$next getName]]} break
        dict set seen [$next getName] $chain
        incr length
        set net [[$next findITerm Q] getNet]
    }
    lappend lengths $length
    set end_net [$end getNet]
    while {1} {
        set driver [lindex [lmap iterm [$end_net getITerms] {if {[$iterm isOutputSignal]} {$iterm getInst} else continue}] 0]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] kind]} break
        if {$kind eq "sg13g2_inv_"} {
            incr inverted
        }
        set end_net [[lindex [lmap iterm [$driver getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0] getNet]
    }
    check {$end_net eq $net && $inverted % 2 == 0} "chain $chain ends at scan_out\[$chain\] after $length flops"
}
check {[dict size $seen] == [llength $flops]} "every scan flop on a chain ([dict size $seen] of [llength $flops])"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains of equal length ($lengths)"

set reached 0
set inverted 0
set enable_nets {}
foreach load [loads_through [[$block findBTerm scan_en] getNet]] {
    lassign $load iterm inversions net
    if {[[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
        incr reached
        set inverted [expr {$inverted + $inversions % 2}]
        dict incr enable_nets [$net getName]
    }
}
set worst_fanout [tcl::mathfunc::max 0 {*}[dict values $enable_nets]]
check {$reached == [llength $flops] && $inverted == 0} "scan_en reaches every scan enable through buffers ($reached of [llength $flops], $inverted inverted)"
check {[dict size $enable_nets] > 1 && $worst_fanout <= 8} "scan_en tree ends in [dict size $enable_nets] nets of fanout at most $worst_fanout"

if {$failures} {
    puts "FAIL  $failures floorplan checks failed"
    exit 1
}
puts "PASS  floorplan and scan targets met"
