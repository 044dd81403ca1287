source flow/bombarral/setup.tcl
source flow/bombarral/repair.tcl
read_db $build/floorplan.odb
stage_read_constraints $sdc
stage_check_constraints $build/place_constraints.rpt
kit_parasitics
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

proc box_microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

proc fence_group {name box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  odb::dbGroup_create $region $name
}

# each port unit is fenced between its pads and the side of the partition that faces them, within that side's
# span, so the corners of the ring stay free
set core [box_microns [$block getCoreArea]]
lassign $core core_low - core_high -
set partition [box_microns [[$block findInst u_swcore] getBBox]]
set gap 10.0
set reach 120.0
# the north-west corner of the ring is free, and the fence of port 1, whose pads reach past the partition there,
# follows them in
set corner_ports {1}
foreach port {0 1 2 3 4 5 6 7} side {WEST WEST SOUTH SOUTH EAST EAST NORTH NORTH} {
  set along {}
  foreach pin [port_pins $port] {
    set box [box_microns [[$block findInst [pad_instance $pin]] getBBox]]
    lappend along {*}[expr {$side in {WEST EAST} ? [lmap i {1 3} { lindex $box $i }] : [lmap i {0 2} { lindex $box $i }]}]
  }
  set span [expr {$side in {WEST EAST} ? [lmap i {1 3} { lindex $partition $i }] : [lmap i {0 2} { lindex $partition $i }]}]
  if {$port in $corner_ports} {
    lset span 1 $core_high
  }
  set from [expr {max([lindex $span 0], [tcl::mathfunc::min {*}$along] - $reach)}]
  set to [expr {min([lindex $span 1], [tcl::mathfunc::max {*}$along] + $reach)}]
  switch $side {
    WEST { set fence [list $core_low $from [expr {[lindex $partition 0] - $gap}] $to] }
    EAST { set fence [list [expr {[lindex $partition 2] + $gap}] $from $core_high $to] }
    SOUTH { set fence [list $from $core_low $to [expr {[lindex $partition 1] - $gap}]] }
    NORTH { set fence [list $from [expr {[lindex $partition 3] + $gap}] $to $core_high] }
  }
  dict set fences $port $fence
  dict set groups $port [fence_group port$port $fence]
}

# registers, SPI slave and time base in the north ring between the fences of ports 6 and 7, where the control
# logic would otherwise be spread over the whole ring with its adders and read multiplexers
set control [list [expr {[lindex [dict get $fences 6] 2] + $gap}] [expr {[lindex $partition 3] + $gap}] \
  [expr {[lindex [dict get $fences 7] 0] - $gap}] $core_high]
dict set groups control [fence_group control $control]

# reset control, the root of every reset tree, in the south-east corner of the ring beside the rst_n pad, from
# where the trees reach round the ring both ways; in the middle of the east ring, 1.2 mm up from the pad, the
# bound from rst_n into the far ports' FIFOs missed by 0.85 ns at placement
set reset [list [expr {[lindex $partition 2] + $gap}] $core_low $core_high [expr {[lindex $partition 1] - $gap}]]
dict set groups reset [fence_group reset $reset]

# registers keep their unit's name, and the logic between them joins the one unit that it alone serves;
# reset and clock pins are passed over, or the shared reset buffers would pull one port's fence across the die.
# A net that fans out wide counts only by its driver, since a broadcast select or clear reaches every unit
proc unit_neighbours {inst owner} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wide [expr {[llength [$net getITerms]] > 16}]
    if {$wide && [$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] in {RESET_B SET_B CLK}} continue
      if {$wide && ![$other isOutputSignal]} continue
      set name [[$other getInst] getName]
      if {[dict exists $owner $name]} { lappend found [dict get $owner $name] }
    }
  }
  lsort -unique $found
}

# a cell between several units goes with the one unit that its outputs feed
proc unit_loads {inst owner} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {$other eq $iterm || [[$other getMTerm] getName] in {RESET_B SET_B CLK}} continue
      set name [[$other getInst] getName]
      if {[dict exists $owner $name]} { lappend found [dict get $owner $name] }
    }
  }
  lsort -unique $found
}

# the registers block keeps each port's counters, stamp records and first read stage beside that port;
# flattened bus bits, escaped in the database, count the port in steps of the per-port width
proc regs_port {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_regs\.gen_record\[(\d)\]} $name -> port]} {
    return $port
  }
  foreach {register width} {counter 64 port_read 32 igr_record_valid 1 igr_record_missed 1
      egr_record_valid 1 egr_record_missed 1} {
    if {[regexp "^u_regs\\.$register\\\[(\\d+)\\\]" $name -> bit]} {
      return [expr {$bit / $width}]
    }
  }

  # each side's latency maximum is compared beside the side's first port, so that only the register
  # leg to the chip-wide maximum crosses the ring
  if {[regexp {^u_regs\.latency_pair\[(\d+)\]} $name -> bit]} {
    return [expr {2 * ($bit / 4)}]
  }
  return ""
}

set owner [dict create]
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover]} continue
  set name [$inst getName]
  if {[regexp {^u_port(\d)[./]} $name -> port]} {
    dict set owner $name $port
  } elseif {[set port [regs_port $name]] ne ""} {
    dict set owner $name $port
  } elseif {[regexp {^u_(regs|spi|timebase)[./]} $name]} {
    dict set owner $name control
  } elseif {[regexp {^u_reset[./]} $name]} {
    dict set owner $name reset
  } elseif {![regexp {^u_} $name]} {
    lappend loose $inst
  }
}

# the reset network: logic from which reset pins are reached without passing a register; each cell goes with the
# one unit whose registers it resets, and one that resets several units goes to the reset fence, where the trees
# start. Joined by their other pins, shared reset inverters went into the fences of single ports, and the reset
# of port 4 ran from the reset fence to port 2, back, round to port 0 and back again
proc reset_units {owner} {
  set units [dict create]
  set work {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $owner $name]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet] [dict get $owner $name]
      }
    }
  }
  for {set next 0} {$next < [llength $work]} {incr next 2} {
    set net [lindex $work $next]
    set unit [lindex $work $next+1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isPad]} continue
      if {[lsearch -regexp [lmap mterm [$master getMTerms] { $mterm getName }] {^(CLK|GATE|GATE_N)$}] >= 0} continue
      set name [$inst getName]
      if {[dict exists $units $name] && $unit in [dict get $units $name]} continue
      dict lappend units $name $unit
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend work [$input getNet] $unit
        }
      }
    }
  }
  return $units
}

set reset_cells [reset_units $owner]
set shared 0
dict for {name units} $reset_cells {
  if {[llength $units] > 1} {
    dict set owner $name reset
    incr shared
  } else {
    dict set owner $name [lindex $units 0]
  }
}
set loose [lmap inst $loose { if {[dict exists $owner [$inst getName]]} continue; set inst }]
puts "reset network: [dict size $reset_cells] cells, $shared of them shared by several units"

for {set round 0} {$round < 8} {incr round} {
  set joined {}
  set still {}
  foreach inst $loose {
    set ports [unit_neighbours $inst $owner]
    if {[llength $ports] > 1} {
      set loads [unit_loads $inst $owner]
      if {[llength $loads] == 1} {
        set ports $loads
      }
    }
    if {[llength $ports] == 1} {
      lappend joined [$inst getName] [lindex $ports 0]
    } else {
      lappend still $inst
    }
  }
  set loose $still
  if {![llength $joined]} break
  set owner [dict merge $owner $joined]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $owner $name]} { [dict get $groups [dict get $owner $name]] addInst $inst }
}
dict for {name group} $groups {
  puts "[$group getName] fence: [llength [$group getInsts]] cells"
}

proc tile_reset_nets {least} {
  foreach net [[ord::get_db_block] getNets] {
    set resets 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
    }
    if {$resets < $least} continue
    puts "[$net getName]: $resets reset pins over [split_loads $net 250.0 reset_tile] tiles"
  }
}

# placement; the placer keeps the netlist as it is, so that the reset nets are still whole when they are tiled
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6 -pad_left 1 -pad_right 1
estimate_parasitics -placement
tile_reset_nets 200

# nets from the reset and control logic that reach the FIFOs of every port would be buffered as one chain round
# the ring, with the far ports 4 mm down it; a buffer for each tile of their loads gives them a tree instead
proc tile_wide_nets {least span} {
  set span_dbu [ord::microns_to_dbu $span]
  set tiled 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < $least} continue
    set xs {}
    set ys {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GATE_N}} { set clocked 1 }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent < $span_dbu || $clocked} continue
    split_loads $net 250.0 wide_tile
    incr tiled
  }
  puts "$tiled wide nets tiled"
}
tile_wide_nets 8 2500.0

# buffer trees on the resets and other wide nets, and repeaters on long wires
repair_design -max_wire_length 1500
join_fences [dict values $groups]
detailed_placement
estimate_parasitics -placement

# the asynchronous and bounded paths from rst_n miss where a few ends hold the repair back
set_opt_config -close_reachable 1 -wide_late_nets 1
set_effort high
repair_timing -setup -skip_pin_swap
join_fences [dict values $groups]
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
stage_worst_slack $build/place_slack.rpt

report_design_area
stage_save $build placed
write_def $build/placed.def
