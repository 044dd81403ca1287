proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set chip_def [setting CHECK_CHIP_DEF build/bombarral/placed.def]
set partition_lef [setting CHECK_PARTITION_LEF build/swcore/views/swcore.lef]
set keepout_size 350.0
set guarded_layers {Metal1 Metal2 Metal3 Metal4}
set listed_most 10

# views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach path [list $chip_def $partition_lef] {
  if {![file readable $path]} {
    puts "FAIL keep-out: $path is missing"
    exit 1
  }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $partition_lef
if {[catch {read_def $chip_def} message]} {
  puts "FAIL keep-out: $chip_def is not read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "FAIL keep-out: $chip_def holds no instances"
  exit 1
}
set micron [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::micron}]]
}

proc box_text {x1 y1 x2 y2} {
  return "([microns $x1], [microns $y1]) to ([microns $x2], [microns $y2])"
}

# keep-out against the north-east corner of the core that the rows give
set core [$block getCoreArea]
set size [expr {round($keepout_size * $micron)}]
set keep_x1 [expr {[$core xMax] - $size}]
set keep_y1 [expr {[$core yMax] - $size}]
set keep_x2 [$core xMax]
set keep_y2 [$core yMax]
puts "keep-out [box_text $keep_x1 $keep_y1 $keep_x2 $keep_y2] um"

proc inside {x1 y1 x2 y2} {
  return [expr {$x1 < $::keep_x2 && $x2 > $::keep_x1 && $y1 < $::keep_y2 && $y2 > $::keep_y1}]
}

proc covers {x1 y1 x2 y2} {
  return [expr {$x1 <= $::keep_x1 && $y1 <= $::keep_y1 && $x2 >= $::keep_x2 && $y2 >= $::keep_y2}]
}

set faults {}
proc fault {kind text} {
  dict lappend ::faults $kind $text
}

# cells
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fault cell "[$inst getName] ([[$inst getMaster] getName]) at\
      [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}

# the lowest routing layer that a via lands on
proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getBottomLayer]
}

proc guarded {layer} {
  return [expr {$layer ne "NULL" && [$layer getName] in $::guarded_layers}]
}

# special wiring
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
      if {[$box isVia]} {
        set layer [via_bottom $box]
        set what via
      } else {
        set layer [$box getTechLayer]
        set what wire
      }
      if {[guarded $layer]} {
        fault wire "[$net getName] special $what on [$layer getName] at\
          [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      }
    }
  }
}

# signal wiring
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
        set what via
      } else {
        set layer [$shape getTechLayer]
        set what wire
      }
      if {[guarded $layer]} {
        fault wire "[$net getName] $what on [$layer getName] at\
          [box_text [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
      }
    }
  }
}

# blockages: one hard placement blockage and one obstruction on each guarded layer over the whole keep-out
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [covers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fault blockage "no hard placement blockage covers the keep-out"
}
foreach name $guarded_layers {
  set routing_blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $name && [covers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set routing_blocked 1
    }
  }
  if {!$routing_blocked} {
    fault blockage "no routing blockage on $name covers the keep-out"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    puts "placement blockage [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]] um"
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    puts "routing blockage on [$layer getName] [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]] um"
  }
}

# fill is drawn into the GDS after this DEF is written, so it is not seen here
puts "fill: not in the DEF, checked later on the GDS"

foreach kind {cell wire blockage} {
  set found [expr {[dict exists $faults $kind] ? [llength [dict get $faults $kind]] : 0}]
  puts "$kind faults: $found"
  if {$found > 0} {
    foreach text [lrange [dict get $faults $kind] 0 [expr {$listed_most - 1}]] {
      puts "  $text"
    }
    if {$found > $listed_most} {
      puts "  and [expr {$found - $listed_most}] more"
    }
  }
}
if {[dict size $faults] > 0} {
  puts "FAIL keep-out: [join [dict keys $faults] {, }] faults in $chip_def"
  exit 1
}
puts "PASS keep-out: no cell, no Metal1 to Metal4 wiring, blockages in place"
exit 0
