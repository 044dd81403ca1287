set corners {slow fast}
source flow/bombarral/setup.tcl
source flow/bombarral/budgets.tcl

read_db $build/routed.odb
kit_parasitics
stage_read_constraints $sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set iterations 64
set time_limit 2700
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Sign-off's own parasitics drive the repair. The flow's extraction counts the bond pads' stacked plates on each
# port net as 1.6 pF of wire, which sign-off does not, so repair on it chases misses that sign-off never sees
set parasitics $::env(BOMBARRAL_SIGNOFF_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
stage_timing_report $build/signoff_eco_before.rpt $corners

# On the same parasitics the flow clocks the clock gates about 0.4 ns later at the slow corner than sign-off does,
# so they get that much more setup uncertainty. The partition's views may read an input's hold up to 0.02 ns
# better than flat timing of both netlists, the view match's tolerance, so its clock pin gets that much more
# hold uncertainty
set gate_setup_margin 0.45
set partition_hold_margin 0.02
set gate_clocks [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "name == CLK"]
set_clock_uncertainty -setup [expr {0.25 + $gate_setup_margin}] $gate_clocks
set_clock_uncertainty -hold [expr {0.05 + $partition_hold_margin}] [get_pins u_swcore/clk_core]
puts "clock gates with more setup uncertainty: [llength $gate_clocks]"

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
set before [net_pins]
global_route -start_incremental

# Sign-off reads a few thin hold paths in the shift mode, mostly into the first stages of synchronizers and
# into the partition's ingress pins, where the flow, which repairs that mode on placement estimates, found
# 0.4 ns to spare. Each pin under the margin that the metal fill's coupling takes gets a delay cell, 0.3 ns at
# the fast corner, where its func setup slack allows it (these have over 6 ns)
set fill_hold_margin 0.05
set setup_room 2.0
set shift_thin {}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  set channel [open $::env(BOMBARRAL_SIGNOFF_TIMING)/shift/$corner/sta.tsv]
  foreach line [split [read $channel] \n] {
    lassign [split $line \t] kind side check - slack pin
    if {$kind eq "slack" && $side eq "min" && $check eq "hold" && $slack < $fill_hold_margin} {
      dict set shift_thin $pin $slack
    }
  }
  close $channel
}
set func_setup {}
set channel [open $::env(BOMBARRAL_SIGNOFF_TIMING)/func/slow_1p08V_125C/sta.tsv]
foreach line [split [read $channel] \n] {
  lassign [split $line \t] kind side check - slack pin
  if {$kind eq "slack" && $side eq "max" && $check eq "setup"} {
    if {![dict exists $func_setup $pin] || $slack < [dict get $func_setup $pin]} {
      dict set func_setup $pin $slack
    }
  }
}
close $channel
set shift_misses {}
dict for {pin slack} $shift_thin {
  if {![dict exists $func_setup $pin]} {
    error "shift-mode hold of $pin is $slack ns, and its func setup slack is not in sign-off's table"
  }
  if {[dict get $func_setup $pin] < $setup_room} {
    error "shift-mode hold of $pin is $slack ns, and its func setup slack of [dict get $func_setup $pin] ns leaves no room for a delay cell"
  }
  dict set shift_misses $pin $slack
}
dict for {pin slack} $shift_misses {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name shift_hold -net_name shift_hold
}
puts "shift-mode hold paths under $fill_hold_margin ns mended: [dict size $shift_misses]"

# The reroute of the repaired nets costs up to 0.2 ns on the long register read paths from the port units, so
# setup aims that far ahead, and the hold cells that follow may not shrink the cells it sized. Setup repair only
# sizes cells here: its buffering added 1,575 buffers for 24 ends within 0.04 ns of the margin and took the core
# over its 53%, where sizing alone kept sign-off at +0.36 ns and flat timing with the fill at +0.28 ns
set setup_margin 0.2
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering
# Only ends under the fill margin get hold cells. The repair's own padding of every end that meets hold narrowly
# added 1,900 cells for coupling that the margin already covers, and took the core over its 53%
repair_timing -hold -hold_margin $fill_hold_margin -hold_missed_only -skip_size_down
detailed_placement
check_placement

# the router keeps the wires of a net whose pins it is not told have changed or moved
set touched 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "nets rerouted after the repair: $touched"
global_route -end_incremental
detailed_route -output_drc $build/signoff_eco_drc.rpt -droute_end_iter $iterations -droute_time_limit $time_limit

check_antennas -report_file $build/signoff_eco_antennas.rpt
if {[file size $build/signoff_eco_antennas.rpt] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  global_connect
  detailed_placement
  detailed_route -output_drc $build/signoff_eco_drc.rpt -droute_end_iter $iterations -droute_time_limit $time_limit
}
filler_placement $fill_cells
global_connect
check_placement
stage_check_supplies
stage_check_macros

check_antennas -report_file $build/final_antennas.rpt
detailed_route -check_only -output_drc $build/final_drc.rpt
check_wiring > $build/final_wiring.rpt

stage_save $build final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
report_design_area
