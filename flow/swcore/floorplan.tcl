source flow/swcore/setup.tcl

kit_read_lef $macros
kit_read_liberty $macros
read_verilog $build/synth.v
link_design swcore
kit_parasitics
set core_period 8.51
stage_read_constraints constraints/swcore_common.sdc

set block [ord::get_db_block]
set banks [macros_of $bank_master]
set ways [macros_of $way_master]
set link [macros_of $link_master]
if {[llength $banks] != 4 || [llength $ways] != 2 || [llength $link] != 1} {
    error "expected 4 banks, 2 filter ways and 1 link RAM, found [llength $banks], [llength $ways] and [llength $link]"
}

set mouth_width {}
set mouth_ports {}
puts [format "%-6s %-8s %6s %9s %9s" mouth edge wires tracks/um width_um]
foreach {mouth spec} $mouths {
    lassign $spec edge direction patterns
    set groups {}
    foreach pattern $patterns {
        set names [lsort -dictionary [lmap bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            $bterm getName
        }]]
        if {![llength $names]} {
            error "mouth $mouth: no port matches $pattern"
        }
        lappend groups $names
    }
    set wires [llength [concat {*}$groups]]
    set tracks [expr {$direction eq "vertical" ? $vertical_tracks_per_um : $horizontal_tracks_per_um}]
    set width [expr {$wires / ($tracks * $track_share)}]
    dict set mouth_width $mouth $width
    dict set mouth_ports $mouth $groups
    puts [format "%-6s %-8s %6d %9.2f %9.1f" $mouth $edge $wires $tracks $width]
}

# cell area with every flop counted as its scan twin
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# room lost to the macros, their keep-outs and the edge margins outside the banks
lassign [macro_size [lindex $banks 0] R0] bank_length bank_width
lassign [macro_size [lindex $ways 0] R0] way_length way_width
lassign [macro_size $link R0] link_length link_width
set macro_room [expr {4 * ($bank_length + $edge_margin + $macro_keepout) * ($bank_width + $edge_margin + $macro_keepout) \
    + 2 * ($way_length + 2 * $macro_keepout) * ($way_width + 2 * $macro_keepout) \
    + ($link_width + 2 * $macro_keepout) * ($link_length + 2 * $macro_keepout)}]
set logic_room [expr {$cell_area * (1 + $cell_growth) / $logic_density}]
set area_side [expr {sqrt($macro_room + $logic_room)}]

set mouth [expr {ceil([tcl::mathfunc::max {*}[dict values $mouth_width]])}]
set mouth_side [expr {2 * $edge_margin + $bank_width + $bank_length + $mouth}]
set least_side [expr {$grid_step * ceil(max($area_side, $mouth_side) / $grid_step)}]
puts [format "cells %.0f um2, logic room %.0f um2, macro room %.0f um2" $cell_area $logic_room $macro_room]
puts [format "side %.1f um by area, %.1f um by the %.0f um mouth, at least %.2f um" $area_side $mouth_side $mouth $least_side]

# the outline stays fixed while the RTL settles, since the chip level is planned around it
set side $partition_side
if {$least_side > $side} {
    error "the cells need a side of $least_side um, more than the partition's $side um"
}
puts [format "partition side %.2f um, mouths %.1f um" $side [expr {$side - 2 * $edge_margin - $bank_width - $bank_length}]]

initialize_floorplan -die_area [list 0 0 $side $side] -core_area [list $rail_inset $row_inset [expr {$side - $rail_inset}] [expr {$side - $row_inset}]] -site CoreSite
kit_tracks

set inner_near [expr {$edge_margin + $bank_width}]
set inner_far [expr {$side - $edge_margin - $bank_width}]
set outer_far [expr {$side - $edge_margin}]
macro_place [macro_by_index $banks bank 0] $edge_margin $inner_far R0
macro_place [macro_by_index $banks bank 1] $inner_far [expr {$outer_far - $bank_length}] R270
macro_place [macro_by_index $banks bank 2] [expr {$outer_far - $bank_length}] $edge_margin MX
macro_place [macro_by_index $banks bank 3] $edge_margin $edge_margin R90

# the link RAM faces the south band under way 0, and the group stands east of the centre
set centre [expr {$side / 2.0}]
set group_height [expr {$link_width + 2 * $macro_keepout + 2 * $way_width + $filter_channel}]
set group_y [expr {$centre - $group_height / 2}]
set way_x [expr {$centre - $way_length / 2 + $group_offset}]
set way_y [expr {$group_y + $link_width + 2 * $macro_keepout}]
macro_place $link [expr {$way_x + ($way_length - $link_length) / 2}] $group_y R0
macro_place [macro_by_index $ways way 0] $way_x $way_y MX
macro_place [macro_by_index $ways way 1] $way_x [expr {$way_y + $way_width + $filter_channel}] R0

# Once recorded from the hand-off views, the pins keep their places, since the chip level is planned around them.
# Without a record, each port takes a stretch of its mouth in proportion to its wires
if {[file exists flow/swcore/pins.tcl]} {
    source flow/swcore/pins.tcl
} else {
    set mouth_span [dict create \
        west [list [expr {$edge_margin + $bank_length}] $inner_far] \
        south [list $inner_near [expr {$outer_far - $bank_length}]] \
        east [list $inner_near [expr {$outer_far - $bank_length}]] \
        north [list [expr {$edge_margin + $bank_length}] $inner_far]]
    foreach {mouth spec} $mouths {
        lassign $spec edge
        lassign [dict get $mouth_span $mouth] begin end
        set groups [dict get $mouth_ports $mouth]
        set wires [llength [concat {*}$groups]]
        set at $begin
        foreach names $groups {
            set share [expr {($end - $begin) * [llength $names] / $wires}]
            set low [expr {max($begin, $at - $pin_slack)}]
            set high [expr {min($end, $at + $share + $pin_slack)}]
            set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $low]-[format %.2f $high]
            set at [expr {$at + $share}]
        }
    }
    place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks
}

set all_macros [concat $banks $ways $link]
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout
macro_keepouts $all_macros $macro_keepout
set_routing_layers -signal $signal_layers -clock $signal_layers

scan_swap $scan_twins scan_en

set grid_joins_turned 0
source flow/swcore/pdn.tcl
stage_check_macros
stage_check_supplies

stage_save $build floorplan
