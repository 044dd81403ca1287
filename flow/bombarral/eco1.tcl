set corners {slow fast}
source flow/bombarral/setup.tcl
source flow/eco/reconnect.tcl

# ECO 1 on the released routed chip: the clock gates' test enables move from test_mode to scan_en in metal.
# Here test_mode also feeds the clock and reset multiplexers, the SPI shift reset and the partition's pin, so
# each buffer sub-tree that serves gates alone moves at its input, and each gate on a mixed net moves alone.
# Each goes to the nearest scan_en net of true polarity with a load to spare under the kit's fanout of 8
set start $::env(BOMBARRAL_ECO1_START)
set gate_count 216
set max_fanout 8
set max_reach 150.0
set iterations 64
set time_limit 2700

read_db $start
kit_parasitics
set block [ord::get_db_block]

proc pad_net {name} {
    set net [[eco_output [[ord::get_db_block] findInst $name]] getNet]
    if {$net eq "NULL"} {
        error "$name drives no net"
    }
    return $net
}
set test_root [pad_net u_pad_test_mode.u_cell]
set scan_root [pad_net u_pad_scan_en.u_cell]

# what moves: gates-only sub-trees at their input, and single gates on mixed nets
proc test_moves {net inversions} {
    set moves {}
    foreach load [eco_loads $net] {
        set inst [$load getInst]
        if {[eco_is_repeater $inst]} {
            if {[eco_gates_only $load] && $inversions % 2 == 0} {
                lappend moves $load
            } else {
                set odd [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lappend moves {*}[test_moves [[eco_output $inst] getNet] [expr {$inversions + $odd}]]
            }
        } elseif {[eco_is_gate_enable $load]} {
            if {$inversions % 2} {
                error "[eco_pin_name $load] takes test_mode inverted"
            }
            lappend moves $load
        }
    }
    return $moves
}
set moves [test_moves $test_root 0]

# where they may go: scan_en nets of true polarity, each with its loads to spare
proc scan_nets {net inversions} {
    set nets {}
    if {$inversions % 2 == 0} {
        lappend nets $net
    }
    foreach load [eco_loads $net] {
        set inst [$load getInst]
        if {[eco_is_repeater $inst]} {
            set odd [string match sg13g2_inv_* [[$inst getMaster] getName]]
            lappend nets {*}[scan_nets [[eco_output $inst] getNet] [expr {$inversions + $odd}]]
        }
    }
    return $nets
}
set spare {}
set places {}
foreach net [scan_nets $scan_root 0] {
    set free [expr {$max_fanout - [llength [eco_loads $net]]}]
    if {$free <= 0 || [$net getSigType] ne "SIGNAL"} continue
    dict set spare $net $free
    dict set places $net [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}]
}
utl::info ECO 3 "[llength $moves] pins to move, [dict size $spare] scan_en nets with [tcl::mathop::+ {*}[dict values $spare]] free loads"

# nearest first, by the distance from the moved pin to the closest pin of the net
set touched [dict create]
set reach [ord::microns_to_dbu $max_reach]
foreach move [lsort -command {apply {{a b} {string compare [eco_pin_name $a] [eco_pin_name $b]}}} $moves] {
    lassign [$move getAvgXY] found x y
    set best {}
    set best_distance $reach
    dict for {net free} $spare {
        if {$free <= 0} continue
        foreach place [dict get $places $net] {
            lassign $place px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no scan_en net with a free load within $max_reach um of [eco_pin_name $move]"
    }
    set old [eco_move $move $best]
    dict incr spare $best -1
    dict lappend places $best [list $x $y]
    dict set touched $old 1
    dict set touched $best 1
    utl::info ECO 4 "[eco_pin_name $move] to [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um"
}

set gates [eco_gate_roots]
set reached [expr {[dict exists $gates [$scan_root getName]] ? [llength [dict get $gates [$scan_root getName]]] : 0}]
if {[dict size $gates] != 1 || $reached != $gate_count} {
    error "clock gates by root after the ECO: [dict map {net names} $gates {llength $names}]"
}
utl::info ECO 2 "$reached clock gates reach scan_en, [llength $moves] pins moved, [dict size $touched] nets touched"

# the touched nets are routed again; the fill cells stay, since no cell moves
eco_reroute [dict keys $touched] Metal2-Metal5 {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} \
    $build/eco1_drc.rpt $iterations $time_limit

check_antennas -report_file $build/final_antennas.rpt
detailed_route -check_only -output_drc $build/final_drc.rpt
check_wiring > $build/final_wiring.rpt
check_placement
stage_check_supplies
stage_check_macros

stage_save $build final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# the touched nets' fanout and load on the flow's extraction, and scan_en at the gates in shift
set channel [open $build/eco1_nets.rpt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $touched]] {
    puts $channel "net [$net getName] fanout [llength [eco_loads $net]]"
}
close $channel
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
stage_read_constraints constraints/bombarral_shift.sdc
set_propagated_clock [all_clocks]
foreach net [dict keys $touched] {
    report_net -digits 3 [$net getName] >> $build/eco1_nets.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/eco1_nets.rpt
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp_*" *] -filter "name == SCE"]
set channel [open $build/eco1_enables.rpt w]
foreach corner $corners {
    foreach side {max min} {
        puts $channel "$corner corner, [dict get {max setup min hold} $side]"
        close $channel
        report_checks -path_delay $side -scenes $corner -to $enables -format slack_only -digits 3 >> $build/eco1_enables.rpt
        report_checks -path_delay $side -scenes $corner -to $enables -digits 3 >> $build/eco1_enables.rpt
        set channel [open $build/eco1_enables.rpt a]
    }
}
close $channel
