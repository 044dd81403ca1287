source flow/bombarral/setup.tcl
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

# each port unit is fenced between its pads and the side of the partition that faces them
set core [box_microns [$block getCoreArea]]
lassign $core core_low - core_high -
set partition [box_microns [[$block findInst u_swcore] getBBox]]
set keepout_low [expr {$core_high - 350.0}]
set gap 10.0
set reach 60.0
foreach port {0 1 2 3 4 5 6 7} side {WEST WEST SOUTH SOUTH EAST EAST NORTH NORTH} {
  set along {}
  foreach pin [port_pins $port] {
    set box [box_microns [[$block findInst [pad_instance $pin]] getBBox]]
    lappend along {*}[expr {$side in {WEST EAST} ? [lmap i {1 3} { lindex $box $i }] : [lmap i {0 2} { lindex $box $i }]}]
  }
  set from [expr {max($core_low, [tcl::mathfunc::min {*}$along] - $reach)}]
  set to [expr {min($side in {EAST NORTH} ? $keepout_low : $core_high, [tcl::mathfunc::max {*}$along] + $reach)}]
  switch $side {
    WEST { set fence [list $core_low $from [expr {[lindex $partition 0] - $gap}] $to] }
    EAST { set fence [list [expr {[lindex $partition 2] + $gap}] $from $core_high $to] }
    SOUTH { set fence [list $from $core_low $to [expr {[lindex $partition 1] - $gap}]] }
    NORTH { set fence [list $from [expr {[lindex $partition 3] + $gap}] $to $core_high] }
  }
  set region [odb::dbRegion_create $block port$port]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $fence { ord::microns_to_dbu $value }]
  dict set groups $port [odb::dbGroup_create $region port$port]
}

# registers keep their unit's name, and the logic between them joins the one port that it alone serves;
# reset and clock pins are passed over, or the shared reset buffers would pull one port's fence across the die
proc unit_neighbours {inst owner} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] in {RESET_B SET_B CLK}} continue
      set name [[$other getInst] getName]
      if {[dict exists $owner $name]} { lappend found [dict get $owner $name] }
    }
  }
  lsort -unique $found
}

set owner [dict create]
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover]} continue
  if {[regexp {^u_port(\d)[./]} [$inst getName] -> port]} {
    dict set owner [$inst getName] $port
  } elseif {![regexp {^u_} [$inst getName]]} {
    lappend loose $inst
  }
}
for {set round 0} {$round < 8} {incr round} {
  set joined {}
  set still {}
  foreach inst $loose {
    set ports [unit_neighbours $inst $owner]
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
foreach port [dict keys $groups] {
  puts "port$port fence: [llength [[dict get $groups $port] getInsts]] cells"
}

# placement
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
stage_worst_slack $build/place_slack.rpt
report_design_area
stage_save $build placed
write_def $build/placed.def
