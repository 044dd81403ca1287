# clock domains traced from the pads and the test clock multiplexers, with the edge at each flop;
# the core tree stops at the multiplexers, which pass clk_ref and spi_sck in normal operation
proc clock_sinks {net {stop {}}} {
  set sinks {}
  set work [list $net 0]
  while {[llength $work]} {
    set work [lassign $work net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$inst getName] in $stop || [[$inst getMaster] isBlock]} continue
      if {[string match sg13g2_sdfrbp* $master] || [string match sg13g2_dll* $master]} {
        dict set sinks [$inst getName] [expr {$inverted ? "fall" : "rise"}]
        continue
      }
      switch -glob -- $master {
        sg13g2_slgcp_* { if {$pin ne "CLK"} continue; set output GCLK }
        sg13g2_inv_* { set output Y }
        sg13g2_buf_* { set output X }
        sg13g2_mux2_* { set output X }
        default { error "clock net [$net getName] reaches [$inst getName]/$pin of $master" }
      }
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend work $next [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
      }
    }
  }
  return $sinks
}
