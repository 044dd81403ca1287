set corners {slow fast}
source flow/bombarral/setup.tcl
source flow/bombarral/keepout.tcl
read_db $build/cts.odb
kit_parasitics

# the constraints are read as before the tree and timed once, so that the warning on the partition's tied test
# pins comes before the second reading, which measures the trees for the port budgets; the select's clk_core
# delay is taken off first, since the SCK delay ahead of it in the constraints would oust it with a warning
stage_read_constraints $sdc
estimate_parasitics -placement
report_worst_slack -max > /dev/null
set ::clock_tree_built 1
unset_input_delay -clock clk_core [get_ports spi_cs_n]
stage_read_constraints $sdc
set_dont_use $dont_use
set block [ord::get_db_block]
set hold_margin 0.03

# wires on Metal2 to Metal5 over the cells' Metal1 pins, with Metal2 and Metal3 kept roomy for pin access
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc route_with_report {name} {
  utl::teeStringBegin
  global_route -congestion_report_file $::build/${name}_congestion.rpt -allow_congestion -verbose
  set text [utl::teeStringEnd]
  set channel [open $::build/${name}_overflow.rpt w]
  puts $channel [join [regexp -all -inline -line {^(?:Layer|-{10}|Metal\d|TopMetal\d|Total|\[INFO GRT-0(?:018|096|097|103|104|105|106)\]).*$} $text] \n]
  close $channel
}

# the RMII ports, timed from the mean clk_ref arrival as the constraints give them and also from the clk_ref
# pad, where the board sees the edge: the tree's insertion delay comes off receive hold and transmit setup
proc rmii_budgets {report corners} {
  set inputs [get_ports {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]}]
  set outputs [get_ports {rmii_txd[*] rmii_tx_en[*]}]
  set channel [open $report a]
  puts $channel "\nRMII port budgets (ns): slack against the mean clk_ref arrival, and against the clk_ref pad"
  puts $channel [format "%-6s %10s %14s %14s %14s %14s" corner insertion "rx hold" "rx setup" "tx setup" "tx hold"]
  foreach corner $corners {
    set insertion [mean_clock_arrival clk_ref $corner]
    set rx_hold [get_property [lindex [find_timing_paths -from $inputs -path_delay min -scene $corner] 0] slack]
    set rx_setup [get_property [lindex [find_timing_paths -from $inputs -path_delay max -scene $corner] 0] slack]
    set tx_setup [get_property [lindex [find_timing_paths -to $outputs -path_delay max -scene $corner] 0] slack]
    set tx_hold [get_property [lindex [find_timing_paths -to $outputs -path_delay min -scene $corner] 0] slack]
    puts $channel [format "%-6s %10.3f %6.3f/%6.3f %6.3f/%6.3f %6.3f/%6.3f %6.3f/%6.3f" $corner $insertion \
      $rx_hold [expr {$rx_hold - $insertion}] $rx_setup [expr {$rx_setup + $insertion}] \
      $tx_setup [expr {$tx_setup - $insertion}] $tx_hold [expr {$tx_hold + $insertion}]]
  }
  close $channel
}

# first route, as the tree and placement left it
route_with_report route_first
check_keepout
estimate_parasitics -global_routing
stage_timing_report $build/route_first_timing.rpt $corners

# repair on the routed parasitics, then route again; the long wires into the partition's pins break its views'
# slew limits on the routes
repair_design -max_wire_length 1500
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
route_with_report route
check_keepout
estimate_parasitics -global_routing

stage_check_constraints $build/route_constraints.rpt
stage_timing_report $build/route_timing.rpt $corners
rmii_budgets $build/route_timing.rpt $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_electrical.rpt
check_antennas -report_file $build/route_antennas.rpt
report_design_area
stage_save $build route
