read_db $::env(SCAN_CHECKED)
set block [ord::get_db_block]
set level $::env(SCAN_CHECK_LEVEL)
set lengths_file $::env(SCAN_PARTITION_CHAINS)
set chains 2
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# the next element of a chain on a net: a scan data pin, a lockup latch, a macro's scan input or a pad, seen
# through the buffers that repair puts on long wires
proc chain_next {net} {
  set found {}
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list macro $iterm]
      } elseif {[[$inst getMaster] isPad] && $pin eq "c2p" && [string match *scan_out* [$inst getName]]} {
        lappend found [list pad $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend work $output
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  [$inst findITerm Q] getNet
}

# clock domain of each chip register and the edge it takes, traced from the roots; the core tree stops at the
# test clock multiplexers, which pass clk_ref and spi_sck in normal operation
proc clock_domains {roots stops} {
  set found {}
  foreach {label net} $roots {
    set work [list $net 0]
    while {[llength $work]} {
      set work [lassign $work net inverted]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [master_of $iterm]
        set pin [[$iterm getMTerm] getName]
        if {[$inst getName] in $stops} continue
        if {$pin in {CLK GATE_N} && ![string match sg13g2_slgcp* $master]} {
          dict lappend found [$inst getName] $label,[expr {$inverted != ($pin eq "GATE_N") ? "fall" : "rise"}]
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          dict lappend found [$inst getName] $label,rise
          continue
        }
        set output ""
        switch -glob -- $master {
          sg13g2_slgcp_* { if {$pin eq "CLK"} { set output GCLK } }
          sg13g2_inv_* { set output Y }
          sg13g2_buf_* { set output X }
          sg13g2_mux2_* { set output X }
        }
        if {$output eq ""} continue
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend work $next [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
        }
      }
    }
  }
  return $found
}

# partition: its own chains from port to port, counted for the chip's check
if {$level eq "partition"} {
  set channel [open $lengths_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set count 0
    set ended ""
    while {1} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        puts "      partition chain $chain: net [$net getName] leads to [llength $next] chain elements"
        foreach iterm [$net getITerms] { puts "        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [master_of $iterm]" }
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set ended $object
        break
      }
      if {$kind ne "flop"} break
      incr count
      set net [output_net $object]
    }
    check {$ended eq "scan_out\[$chain\]"} "partition chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($ended)"
    puts $channel "$chain $count"
    puts "partition chain $chain: $count flops"
  }
  close $channel
  puts [expr {$failures ? "FAIL  $failures partition scan checks" : "PASS  partition scan chains traced"}]
  exit [expr {$failures ? 1 : 0}]
}

set partition_lengths {}
set channel [open $lengths_file]
foreach line [split [string trim [read $channel]] \n] {
  if {[scan $line "%d %d" chain count] != 2} {
    error "unparsed line in $lengths_file: $line"
  }
  dict set partition_lengths $chain $count
}
close $channel
check {[dict size $partition_lengths] == $chains} "$chains partition chain lengths read"

proc pad_inst {name} {
  [ord::get_db_block] findInst u_pad_$name.u_cell
}

set core_net [[[pad_inst clk_core] findITerm p2c] getNet]
set reference_net [[[$block findInst u_refmux.u_cell] findITerm X] getNet]
set spi_net [[[$block findInst u_sckmux.u_cell] findITerm X] getNet]
set domains [clock_domains [list core $core_net reference $reference_net spi $spi_net] {u_refmux.u_cell u_sckmux.u_cell}]

proc domain_of {name} {
  if {![dict exists $::domains $name]} {
    return none
  }
  set found [lsort -unique [dict get $::domains $name]]
  if {[llength $found] != 1} {
    return mixed
  }
  return [lindex $found 0]
}

# crossings that shift safely: into the lockup latch on the core clock and from it into the clk_ref flops, and
# from a rising core flop into the falling-edge MISO register and from that into the rising SPI flops
set safe_steps {
  core,rise>core,rise reference,rise>reference,rise spi,rise>spi,rise spi,fall>spi,fall
  core,rise>latch:core,fall latch:core,fall>reference,rise core,rise>spi,fall spi,fall>spi,rise
}

set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[[pad_inst scan_in_$chain] findITerm p2c] getNet]
  set order {}
  set through_macro 0
  set ended ""
  set previous input
  set steps {}
  set ends {}
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      puts "      chain $chain: net [$net getName] leads to [llength $next] chain elements"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "pad"} {
      set ended [$object getName]
      lappend ends $previous
      break
    }
    if {$kind eq "macro"} {
      set pin [[$object getMTerm] getName]
      check {$pin eq "scan_in\[$chain\]"} "chain $chain enters [[$object getInst] getName] at $pin"
      lappend ends $previous
      set through_macro 1
      set macro_out [[$object getInst] findITerm scan_out\[$chain\]]
      set net [$macro_out getNet]
      set previous macro
      if {[info exists last_label]} {
        lappend steps "$last_label>core,rise"
      }
      set last_label core,rise
      if {$net eq "NULL"} break
      continue
    }
    set name [$object getName]
    set label [domain_of $name]
    if {$kind eq "latch"} {
      set label latch:$label
    } else {
      lappend order $name
      dict incr on_chain $name
    }
    if {[info exists last_label]} {
      lappend steps "$last_label>$label"
    }
    set last_label $label
    set previous $name
    set net [output_net $object]
  }
  unset -nocomplain last_label

  set chip_count [llength $order]
  set total [expr {$chip_count + [dict get $partition_lengths $chain]}]
  dict set totals $chain $total
  puts "chain $chain: $chip_count chip flops and [dict get $partition_lengths $chain] in the partition, $total in all"
  check {$ended eq "u_pad_scan_out_$chain.u_cell"} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($ended)"
  check {$through_macro} "chain $chain passes through u_swcore"

  set unsafe [lsort -unique [lmap step $steps { if {$step in $safe_steps} continue; set step }]]
  check {![llength $unsafe]} "chain $chain crosses clock domains only where shift is safe ([join $unsafe {, }])"

  # a first stage must be followed by its own second stage, so that no chain or segment ends on it
  set loose {}
  foreach name $order next [lrange $order 1 end] {
    if {![string match *.stage1* $name]} continue
    if {$next ne [string map {.stage1 .stage2} $name]} {
      lappend loose $name
    }
  }
  set ending [lmap name $ends { if {[string match *.stage1* $name]} { set name } else continue }]
  check {![llength $ending]} "chain $chain ends on no synchronizer first stage at the partition or the pad ([join $ending {, }])"
  check {![llength $loose]} "each synchronizer first stage on chain $chain is followed by its own second stage ([llength $loose] are not[expr {[llength $loose] ? ", first [lindex $loose 0]" : ""}])"
}

set lengths [dict values $totals]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
check {$spread <= 2.0} [format "chain lengths %s within 2%% (%.2f%%)" [join $lengths " and "] $spread]

set flops [lmap inst [$block getInsts] { if {[is_scan_flop $inst]} { $inst getName } else continue }]
set missing [lmap name $flops { if {[dict exists $on_chain $name]} continue; set name }]
set twice [lmap {name count} $on_chain { if {$count == 1} continue; set name }]
set plain [lmap inst [$block getInsts] { if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { $inst getName } else continue }]
check {![llength $missing] && ![llength $twice]} "each of the [llength $flops] scan flops is on one chain ([llength $missing] off, [llength $twice] twice)"
check {![llength $plain]} "no flop is left without scan ([llength $plain])"

# scan enable: every scan flop's enable is reached from the pad through buffers alone, at most 8 loads a net
set enable_net [[[pad_inst scan_en] findITerm p2c] getNet]
set work [list $enable_net 0]
set reached 0
set widest 0
set deepest 0
set foreign {}
while {[llength $work]} {
  set work [lassign $work net depth]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCE" && [is_scan_flop $inst]} {
      incr reached
    } elseif {[regexp {^sg13g2_buf_} [master_of $iterm]]} {
      lappend work [[$inst findITerm X] getNet] [expr {$depth + 1}]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend foreign [$inst getName]/$pin
    }
  }
  set widest [expr {max($widest, $loads)}]
  set deepest [expr {max($deepest, $depth)}]
}
check {$reached == [llength $flops]} "scan_en reaches the enables of $reached of [llength $flops] scan flops"
check {$widest <= 8} "scan_en buffer tree of $deepest levels, at most $widest loads a net"
check {![llength $foreign]} "scan_en drives only buffers, scan enables and the partition ([llength $foreign] other pins)"

puts [expr {$failures ? "FAIL  $failures scan checks" : "PASS  scan chains of the chip"}]
exit [expr {$failures ? 1 : 0}]
