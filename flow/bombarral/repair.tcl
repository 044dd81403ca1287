# a buffer that a repair puts inside a fence joins that fence, or legalization would push it out of the fence
proc join_fences {groups} {
  set boxes {}
  foreach group $groups {
    foreach box [[$group getRegion] getBoundaries] {
      lappend boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach {group box} $boxes {
      lassign $box x_low y_low x_high y_high
      if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences joined by $joined repair cells"
}

# a reset or scan enable net reaches thousands of registers around the ring, and buffered as it stands it becomes
# a chain along the ring; one buffer at the centre of the registers of each tile gives repair_design a tree to build on
proc split_loads {net tile name} {
  set tile_dbu [ord::microns_to_dbu $tile]
  set tiles [dict create]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $tile_dbu}] [expr {$y / $tile_dbu}]" [list $pin $x $y]
  }
  dict for {key loads} $tiles {
    set pins [lmap load $loads { lindex $load 0 }]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
  }
  return [dict size $tiles]
}
