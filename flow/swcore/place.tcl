source flow/swcore/setup.tcl

kit_read_liberty $macros
read_db $build/floorplan.odb
kit_parasitics
set core_period 8.51
stage_read_constraints constraints/swcore_common.sdc

# The registers of each port's ingress word buffer and egress data stay within port_depth of the port's pins,
# since a register that drifts to the crossbar's multiplexer drags its 64 wires across a band beside the centre
set block [ord::get_db_block]
set die [$block getDieArea]
set depth [ord::microns_to_dbu $port_depth]
for {set port 0} {$port < 8} {incr port} {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        if {![string match igr${port}_* [$bterm getName]] && ![string match egr${port}_* [$bterm getName]]} continue
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] x0 y0 x1 y1
    if {$x0 <= [$die xMin]} {
        set x1 [expr {$x0 + $depth}]
    } elseif {$x1 >= [$die xMax]} {
        set x0 [expr {$x1 - $depth}]
    } elseif {$y0 <= [$die yMin]} {
        set y1 [expr {$y0 + $depth}]
    } else {
        set y0 [expr {$y1 - $depth}]
    }
    set region [odb::dbRegion_create $block port$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region port$port]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^u_xbar\.g_buffer\\?\[([0-9]+)\\?\]\.word} $name -> owner] && $owner == $port} {
            $group addInst $inst
        } elseif {[regexp {^u_xbar\.egr_data\\?\[([0-9]+)\\?\]} $name -> bit] && $bit / 64 == $port} {
            $group addInst $inst
        }
    }
    puts [format "port %d registers: %d in %.0f %.0f %.0f %.0f" $port [llength [$group getInsts]] \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}

# Every wire of the filter channel leaves through one of its ends, so cells stay clear of channel_exit um
# on either side of each end
set ways [macros_of $way_master]
set lower [[macro_by_index $ways way 0] getBBox]
set upper [[macro_by_index $ways way 1] getBBox]
set exit [ord::microns_to_dbu $channel_exit]
foreach x [list [$lower xMin] [$lower xMax]] {
    set blockage [odb::dbBlockage_create $block [expr {$x - $exit}] [expr {[$lower yMax] - $exit}] [expr {$x + $exit}] [expr {[$upper yMin] + $exit}]]
    $blockage setSoft
}

# The first two levels of the write multiplexer and of the distribution of bank read data to the ports and the
# memory test take mux_padding sites on each side, which spreads the 512 wires that converge on each of them
set padded {}
foreach net [$block getNets] {
    if {![regexp {^u_xbar\.(g_buffer\\?\[[0-9]+\\?\]\.word|u_bank[0-3]\.read_data)\\?\[[0-9]+\\?\]$} [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend padded [$iterm getInst]
        }
    }
}
foreach inst [lsort -unique $padded] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                lappend padded [$load getInst]
            }
        }
    }
}
set padded [lsort -unique $padded]
puts "[llength $padded] multiplexer cells padded"
set_placement_padding -instances [get_cells [lmap inst $padded {$inst getName}]] -left $mux_padding -right $mux_padding

global_placement -timing_driven -density $place_density -random_seed $place_seed

scan_stitch $scan_twins $scan_chains $scan_band scan_in scan_out

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# The port regions only steer this placement. Later repairs add their buffers to a region's group wherever they
# stand, and the regions of neighbouring ports overlap, which a region check reads as a fault
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

stage_check_constraints $build/place_constraints.rpt
stage_check_input_delays $build/place_input_delays.rpt
stage_check_macros
stage_check_supplies

estimate_parasitics -placement
stage_worst_slack $build/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_design_area

# the grid again, now with the turned macros joined, around cells that no longer move
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
set grid_joins_turned 1
source flow/swcore/pdn.tcl
stage_check_supplies
stage_check_macro_supplies $macros

stage_save $build place
write_def $build/placed.def
write_verilog $build/placed.v
