# the RMII ports against the board's budgets at the clk_ref pad, and the trunk's insertion delay that they carry
proc rmii_budgets {report corners} {
  set inputs [get_ports {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]}]
  set outputs [get_ports {rmii_txd[*] rmii_tx_en[*]}]
  set registers [stage_register_clock_pins clk_ref]
  set channel [open $report a]
  puts $channel "\nRMII port slack (ns) from the clk_ref pad, and the mean clk_ref insertion delay at the registers"
  puts $channel [format "%-6s %10s %9s %9s %9s %9s" corner insertion "rx hold" "rx setup" "tx setup" "tx hold"]
  foreach corner $corners {
    set times [dict values [stage_clock_arrivals $registers clk_ref $corner]]
    set insertion [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set slacks {}
    foreach {direction delay} [list -from min -from max -to max -to min] {
      set ports [expr {$direction eq "-from" ? $inputs : $outputs}]
      lappend slacks [get_property [lindex [find_timing_paths $direction $ports -path_delay $delay -scene $corner] 0] slack]
    }
    puts $channel [format "%-6s %10.3f %9.3f %9.3f %9.3f %9.3f" $corner $insertion {*}$slacks]
  }
  close $channel
}
