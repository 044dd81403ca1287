# insertion delay of the clock trees on the final layout, one corner a session, on sign-off's parasitics
set level $::env(DOC_LEVEL)
set corner $::env(DOC_CORNER)
set report $::env(DOC_REPORT)
set corners [list $corner]

if {$level eq "bombarral"} {
  source flow/bombarral/setup.tcl
  source flow/bombarral/clocks.tcl
  read_db $::env(DOC_ODB)
  set sdc constraints/bombarral_func.sdc
} elseif {$level eq "swcore"} {
  foreach part {kit stage} {
    source flow/common/$part.tcl
  }
  set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
  define_corners $corner
  read_liberty -corner $corner $kit_platform/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib
  foreach master $macros {
    read_liberty -corner $corner [kit_view $master lib $corner]
  }
  read_db $::env(DOC_ODB)
  # the views' constraints, without a driver on clk_core, so the tree counts from the pin as the chip drives it
  set sdc constraints/swcore_views.sdc
} else {
  error "DOC_LEVEL must be bombarral or swcore, not $level"
}

source $sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(DOC_SPEF)

set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

# a clock port and its pad cell's pad pin drive only the bond pad, which sign-off extracts as no wire
proc pad_ring {name} {
  if {[llength [get_ports -quiet $name]]} {
    return 1
  }
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  expr {$inst ne "NULL" && [string match PAD* [[$inst getMaster] getType]]}
}

# every net of a tree must carry the extracted wire, so a stale or foreign SPEF cannot pass as a figure
proc clock_nets_annotated {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp -line {^Found (\d+) unannotated drivers} $text -> count]} {
    error "cannot read report_parasitic_annotation"
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set missing {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[pad_ring $name]} continue
    if {$name in $sources || ([llength $pin] && [sta::is_clock [lindex $pin 0]])} {
      lappend missing $name
    }
  }
  list $count $missing
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc row {clock sinks pins} {
  set times [dict values [stage_clock_arrivals $pins $clock $::corner]]
  if {![llength $times]} {
    error "no $sinks of $clock"
  }
  lassign [spread $times] mean earliest latest
  say [format "%-8s %-6s %-26s %6d %9.3f %9.3f %9.3f" $clock $::corner $sinks [llength $times] $mean $earliest $latest]
}

lassign [clock_nets_annotated] unannotated clock_missing
if {[llength $clock_missing]} {
  error "clock tree drivers without parasitics in [file tail $::env(DOC_SPEF)]: [join $clock_missing {, }]"
}

say "level $level, [file tail $::env(DOC_ODB)], parasitics [file tail $::env(DOC_SPEF)], $unannotated drivers unannotated, none on a clock tree"
say [format "%-8s %-6s %-26s %6s %9s %9s %9s" clock corner sinks count mean earliest latest]

if {$level eq "bombarral"} {
  set block [ord::get_db_block]
  set reference_root [[[$block findInst u_refmux.u_cell] findITerm X] getNet]
  set spi_root [[[$block findInst u_sckmux.u_cell] findITerm X] getNet]
  set others {}
  foreach name [dict keys [dict merge [clock_sinks $reference_root] [clock_sinks $spi_root]]] {
    dict set others [string map {\\ {}} $name] 1
  }
  set interrupt [[[$block findNet u_regs.irq] getFirstOutput] getInst]
  set interrupt_pins [get_pins [$interrupt getName]/CLK]
  set core_pins [lmap pin [stage_register_clock_pins clk_core] {
    if {[dict exists $others [string map {\\ {}} [get_full_name [$pin instance]]]]} continue
    if {[get_full_name $pin] eq [get_full_name $interrupt_pins]} continue
    set pin
  }]

  row clk_core "partition clock pin" [get_pins u_swcore/clk_core]
  row clk_core "chip registers" $core_pins
  row clk_core "interrupt register" $interrupt_pins
  row clk_ref "chip registers" [stage_register_clock_pins clk_ref]
} else {
  # the SRAM clock pins lead the registers by design and are reported apart
  set sram_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    foreach name {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
      lappend sram_pins {*}[get_pins -quiet [get_full_name $cell]/$name]
    }
  }
  row clk_core "partition registers" [stage_register_clock_pins clk_core]
  row clk_core "SRAM clock pins" $sram_pins
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
exit 0
