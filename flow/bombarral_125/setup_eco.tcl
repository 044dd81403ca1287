set corners {slow fast}
source flow/bombarral/setup.tcl
source flow/bombarral/budgets.tcl

read_db $build/signoff_eco.odb
kit_parasitics
stage_read_constraints $sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set iterations 64
set time_limit 2700
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The release's last ECO sizes cells alone. At 8.0 ns the register writes from u_spi.bus_addr into the ports'
# counters cross the ring on cells that have no larger size, so the grade's round sizes first and then buffers
# only the ends that still miss
set parasitics $::env(BOMBARRAL_SIGNOFF_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
set gate_setup_margin 0.45
set gate_clocks [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "name == CLK"]
set_clock_uncertainty -setup [expr {0.25 + $gate_setup_margin}] $gate_clocks
set_clock_uncertainty -hold [expr {0.05 + 0.02}] [get_pins u_swcore/clk_core]
stage_timing_report $build/setup_eco_before.rpt $corners
regexp {worst slack max (\S+)} [read_text $build/setup_eco_before.rpt] -> setup
puts "grade's setup round on sign-off's parasitics: setup $setup ns before"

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

# The chip's metal fill, taken as grounded, costs the long nets of the ring up to 0.37 ns at the slow corner
# (make grade125-fill-coupling): the worst is the merge of the latency clear into port 3's latency maximum,
# which the placement fenced with the control unit, so its path runs from port 3 to the north ring and back.
# Sizing and buffering therefore aim 0.4 ns ahead; 16 endpoints of the chip lie under that on sign-off's
# parasitics, so the buffers cost little of the area left under the 53%
set setup_margin 0.4
set fill_hold_margin 0.05
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$setup < $setup_margin} {
  remove_fillers
  set before [net_pins]
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $fill_hold_margin -hold_missed_only -skip_size_down
  detailed_placement
  check_placement
  set touched 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "nets rerouted after the grade's setup round: $touched"
  global_route -end_incremental
  detailed_route -output_drc $build/setup_eco_drc.rpt -droute_end_iter $iterations -droute_time_limit $time_limit
  check_antennas -report_file $build/setup_eco_antennas.rpt
  if {[file size $build/setup_eco_antennas.rpt] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    global_connect
    detailed_placement
    detailed_route -output_drc $build/setup_eco_drc.rpt -droute_end_iter $iterations -droute_time_limit $time_limit
  }
  filler_placement $fill_cells
  global_connect
}
check_placement
stage_check_supplies
stage_check_macros
stage_timing_report $build/setup_eco_after.rpt $corners
regexp {worst slack max (\S+)} [read_text $build/setup_eco_after.rpt] -> setup
puts "grade's setup round on sign-off's parasitics: setup $setup ns after"

check_antennas -report_file $build/final_antennas.rpt
detailed_route -check_only -output_drc $build/final_drc.rpt
check_wiring > $build/final_wiring.rpt

stage_save $build final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
report_design_area
