source flow/bombarral/setup.tcl
source flow/bombarral/repair.tcl
source flow/bombarral/clocks.tcl
source flow/common/scan.tcl
read_db $build/placed.odb
set block [ord::get_db_block]

# flops keep their place, orientation and fence through the swap
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $kit_flop_twins [[$inst getMaster] getName]]} continue
  set group [$inst getGroup]
  dict set kept [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [expr {$group eq "NULL" ? "" : [$group getName]}]]
}

# scan_swap joins the enable to the net of a block terminal, so the pad's core side gets one for the swap
set enable_net [[pad_pin scan_en p2c] getNet]
set enable_term [odb::dbBTerm_create $enable_net scan_enable_core]
scan_swap $kit_flop_twins scan_enable_core
odb::dbBTerm_destroy $enable_term

dict for {name place} $kept {
  lassign $place x y orient group
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group ne ""} {
    [$block findGroup $group] addInst $inst
  }
}

# clock domain and edge of each scan flop
set core_net [[pad_pin clk_core p2c] getNet]
set reference_mux [$block findInst u_refmux.u_cell]
set spi_mux [$block findInst u_sckmux.u_cell]
set core_sinks [clock_sinks $core_net [list [$reference_mux getName] [$spi_mux getName]]]
set reference_sinks [clock_sinks [[$reference_mux findITerm X] getNet]]
set spi_sinks [clock_sinks [[$spi_mux findITerm X] getNet]]

set flops [scan_flops $kit_flop_twins]
set domain {}
foreach inst $flops {
  set name [$inst getName]
  set found {}
  foreach {label sinks} [list core $core_sinks reference $reference_sinks spi $spi_sinks] {
    if {[dict exists $sinks $name]} {
      lappend found $label,[dict get $sinks $name]
    }
  }
  if {[llength $found] != 1 || [lindex $found 0] ni {core,rise reference,rise spi,rise spi,fall}} {
    error "scan flop $name is clocked as {$found}"
  }
  dict lappend domain [lindex $found 0] $inst
}
dict for {label insts} $domain {
  puts "scan flops $label: [llength $insts]"
}

# place on the ring around the partition: angle about its centre in degrees, depth outwards from its edge in um
set partition [$block findInst u_swcore]
lassign [scan_centre $partition] centre_x centre_y
set half_side [expr {[[$partition getBBox] dx] / 2}]

proc ring_place {x y} {
  set dx [expr {$x - $::centre_x}]
  set dy [expr {$y - $::centre_y}]
  set angle [expr {fmod(atan2($dy, $dx) * 180.0 / acos(-1) + 360.0, 360.0)}]
  list $angle [ord::dbu_to_microns [expr {max(abs($dx), abs($dy)) - $::half_side}]]
}

proc ring_angle {iterm} {
  lassign [$iterm getAvgXY] found x y
  lindex [ring_place $x $y] 0
}

proc ring_offset {inst start direction} {
  lassign [ring_place {*}[scan_centre $inst]] angle depth
  list [expr {fmod(($angle - $start) * $direction + 720.0, 360.0)}] $depth
}

# flops in order of angle from start, counter-clockwise for direction 1, in bands of band degrees that are
# walked outwards and inwards in turn
proc ring_sweep {insts start direction band} {
  set keyed {}
  foreach inst $insts {
    lassign [ring_offset $inst $start $direction] offset depth
    set slot [expr {int($offset / $band)}]
    lappend keyed [list $slot [expr {$slot % 2 ? -$depth : $depth}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# the count outermost flops of each band, in proportion, and the rest
proc ring_lanes {insts band count} {
  set slots {}
  foreach inst $insts {
    lassign [ring_offset $inst 0.0 1] offset depth
    dict lappend slots [expr {int($offset / $band)}] [list $depth $inst]
  }
  set ranked {}
  dict for {slot items} $slots {
    set index 0
    foreach item [lsort -real -decreasing -index 0 $items] {
      lappend ranked [list [expr {($index + 0.5) / [llength $items]}] [lindex $item 1]]
      incr index
    }
  }
  set ranked [lmap item [lsort -real -index 0 $ranked] { lindex $item 1 }]
  list [lrange $ranked 0 $count-1] [lrange $ranked $count end]
}

# a synchronizer's first stage goes right ahead of its second, so that its output reaches nothing else
# and no chain or segment ends on it
set first_stages {}
foreach inst $flops {
  set name [$inst getName]
  if {![string match *.stage1* $name]} continue
  set second [$block findInst [string map {.stage1 .stage2} $name]]
  if {$second eq "NULL"} {
    error "synchronizer stage $name has no second stage"
  }
  dict set first_stages [$second getName] $inst
}
proc with_first_stages {insts} {
  set ordered {}
  foreach inst $insts {
    if {[dict exists $::first_stages [$inst getName]]} {
      lappend ordered [dict get $::first_stages [$inst getName]]
    }
    lappend ordered $inst
  }
  return $ordered
}
proc without_first_stages {insts} {
  set firsts [lmap inst [dict values $::first_stages] { $inst getName }]
  lmap inst $insts { if {[$inst getName] in $firsts} continue; set inst }
}

# segments: the core flops west of the partition between its scan pins and the scan inputs, and the rest of
# the ring, shared by the two chains in an outer and an inner lane
set band 2.0
set input_angle [ring_angle [pad_pin scan_in\[0\] p2c]]
set pin_angle [ring_angle [$partition findITerm scan_in\[0\]]]
set west_width [expr {fmod($input_angle - $pin_angle + 360.0, 360.0)}]
set west {}
set ring {}
foreach inst [without_first_stages [dict get $domain core,rise]] {
  lassign [ring_offset $inst $pin_angle 1] offset
  if {$offset < $west_width} {
    lappend west $inst
  } else {
    lappend ring $inst
  }
}
set reference [without_first_stages [dict get $domain reference,rise]]
set miso [without_first_stages [dict get $domain spi,fall]]
set spi [without_first_stages [dict get $domain spi,rise]]

# chain 0 is the outer lane, the partition and the clk_ref flops, chain 1 the inner lane, the partition, the
# west segment and the SPI flops; the partition's chains are equal within a flop, so the lanes even out the rest
proc counted {insts} {
  llength [with_first_stages $insts]
}
set chain1_rest [expr {[counted $west] + [counted $miso] + [counted $spi]}]
set ring_total [counted $ring]
set outer_counted [expr {($ring_total + $chain1_rest - [counted $reference]) / 2}]
set outer_count [expr {$outer_counted * [llength $ring] / $ring_total}]
for {set round 0} {$round < 8} {incr round} {
  lassign [ring_lanes $ring $band $outer_count] outer inner
  set error [expr {$outer_counted - [counted $outer]}]
  if {$error == 0} break
  incr outer_count $error
}
lassign [ring_lanes $west $band [expr {[llength $west] / 2}]] west_outer west_inner

# chain 0: scan_in[0], outer lane counter-clockwise to the partition, a lockup latch on clk_core, then the clk_ref
# flops counter-clockwise from the partition's pins round to scan_out[0]
set core_segment [with_first_stages [ring_sweep $outer $input_angle 1 $band]]
set reference_segment [with_first_stages [ring_sweep $reference $pin_angle 1 $band]]

# chain 1: scan_in[1], inner lane to the partition, the west segment south and back north, then the SPI slave:
# the falling-edge MISO register first, then the rising-edge flops. A falling-edge flop takes the core flop's
# data half a period after the edge that launched it, and hands it on half a period before the next
proc spi_order {insts} {
  set keyed [lmap inst $insts { list [lindex [scan_centre $inst] 0] $inst }]
  lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}
set chain1_pre [with_first_stages [ring_sweep $inner $input_angle 1 $band]]
set chain1_post [concat \
  [with_first_stages [ring_sweep $west_outer $pin_angle 1 $band]] \
  [with_first_stages [ring_sweep $west_inner $input_angle -1 $band]] \
  [with_first_stages [spi_order $miso]] \
  [with_first_stages [lreverse [spi_order $spi]]]]

proc link_flops {feed insts} {
  foreach inst $insts {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $feed
    set feed [scan_output_net [ord::get_db_block] [$inst findITerm Q]]
  }
  return $feed
}

proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc drive_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# the lockup latch is open while clk_core is low, so the clk_ref flop after it sees the partition's last bit
# held through the next rising edge however late the reference tree delivers it
proc lockup_latch {name data clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return [list $latch $tie $output]
}

set segments {}
set tied [[pad_pin scan_out\[0\] c2p] getNet]
foreach chain {0 1} {
  set feed [[pad_pin scan_in\[$chain\] p2c] getNet]
  set pre [expr {$chain ? $chain1_pre : $core_segment}]
  set feed [link_flops $feed $pre]
  drive_pin [$partition findITerm scan_in\[$chain\]] $feed
  set feed [pin_net [$partition findITerm scan_out\[$chain\]] swcore_scan_out_$chain]
  if {$chain == 0} {
    lassign [lockup_latch scan_lockup_0 $feed $core_net] latch tie feed
    lassign [[$partition findITerm scan_out\[0\]] getAvgXY] found x y
    foreach cell [list $latch $tie] {
      $cell setLocation [expr {$x - [ord::microns_to_dbu 20.0]}] $y
      $cell setPlacementStatus PLACED
    }
    set post $reference_segment
  } else {
    set post $chain1_post
  }
  set feed [link_flops $feed $post]
  drive_pin [pad_pin scan_out\[$chain\] c2p] $feed
  set length [expr {[llength $pre] + [llength $post]}]
  puts "chain $chain: [llength $pre] flops to u_swcore/scan_in\[$chain\], [llength $post] from u_swcore/scan_out\[$chain\], $length at the chip level"
}
scan_prune_net $tied
global_connect

# the constraints are read once the flops are swapped, since exceptions on their pins would go with the old flops
stage_read_constraints $sdc
kit_parasitics
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# scan enable tree
set enable_loads [llength [$enable_net getITerms]]
puts "scan enable: $enable_loads pins over [split_loads $enable_net 250.0 scan_enable_tile] tiles"

# repair only the nets that scan added to: repaired again, the long reset wires took a second chain of repeaters
set scan_nets [dict create [$enable_net getName] 1]
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD SCE} || [string match scan_* [[$iterm getInst] getName]]} {
      dict set scan_nets [$net getName] 1
      break
    }
  }
}
foreach iterm [$partition getITerms] {
  if {[string match scan_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    dict set scan_nets [[$iterm getNet] getName] 1
  }
}
set held [lmap net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $scan_nets [$net getName]]} continue
  $net getName
}]
puts "scan repair: [dict size $scan_nets] nets, [llength $held] held"

set groups [$block getGroups]
detailed_placement
estimate_parasitics -placement
set_dont_touch [get_nets $held]
repair_design -max_wire_length 1500
unset_dont_touch [get_nets $held]
join_fences $groups
detailed_placement
estimate_parasitics -placement

# a second round of setup repair, since the first one's last sizing step can give back a few tens of ps
foreach round {1 2} {
  repair_timing -setup -skip_pin_swap
  join_fences $groups
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
stage_worst_slack $build/scan_slack.rpt
report_design_area
stage_save $build scan
write_def $build/scan.def
