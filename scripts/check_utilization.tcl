proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

set chip_def [setting CHECK_CHIP_DEF build/bombarral/placed.def]
set partition_def [setting CHECK_PARTITION_DEF build/swcore/placed.def]
set partition_lef [setting CHECK_PARTITION_LEF build/swcore/views/swcore.lef]

# the outline is fixed at 53% flat at RTL freeze; a die enlarged for the pad ring or the partition's ring only lowers it
set target_pct 53.0
set keepout_size 350.0
set memories_expected 7

# views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach path [list $chip_def $partition_def $partition_lef] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
# the platform has no views of the filter and link memories
read_lef $sram_kit/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram_kit/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
read_lef $partition_lef

# standard cells without fill, decap and taps, and the hard macros, of one level
proc level_area {block} {
  set cells 0
  set cell_area 0.0
  set macros {}
  set macro_area 0.0
  set micron [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      lappend macros [$inst getName] [$master getName]
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
              && ![string match -nocase *decap* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cells $cell_area $macros $macro_area]
}

proc read_level {path} {
  if {[catch {read_def $path} message]} {
    fail "$path is not read: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fail "$path holds no instances"
  }
  return $block
}

# partition
set block [read_level $partition_def]
set partition [$block getName]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set partition_width [expr {double([$die dx]) / $micron}]
set partition_height [expr {double([$die dy]) / $micron}]
lassign [level_area $block] partition_cells partition_cell_area memories memory_area
odb::dbBlock_destroy $block

if {[llength $memories] / 2 != $memories_expected} {
  fail "$partition_def holds [expr {[llength $memories] / 2}] memories, expected $memories_expected"
}

# chip
set block [read_level $chip_def]
set chip [$block getName]
set micron [$block getDbUnitsPerMicron]
lassign [level_area $block] chip_cells chip_cell_area chip_macros chip_macro_area

# the partition is counted flat, so its abstract must match its layout and must not be counted itself
set partition_instances 0
set other_macro_area 0.0
foreach {name master} $chip_macros {
  set view [[ord::get_db] findMaster $master]
  set width [expr {double([$view getWidth]) / $micron}]
  set height [expr {double([$view getHeight]) / $micron}]
  if {$master eq $partition} {
    incr partition_instances
    if {abs($width - $partition_width) > 0.001 || abs($height - $partition_height) > 0.001} {
      fail "$name is $width x $height um in $partition_lef, but $partition_def is $partition_width x $partition_height um"
    }
  } else {
    set other_macro_area [expr {$other_macro_area + $width * $height}]
  }
}
if {$partition_instances != 1} {
  fail "$chip_def places $partition_instances instances of $partition, expected 1"
}

# core less the keep-out
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set core_area [expr {$core_width * $core_height}]
set keepout_area [expr {$keepout_size * $keepout_size}]
if {$core_width < $keepout_size || $core_height < $keepout_size} {
  fail "core of $core_width x $core_height um is smaller than the keep-out"
}
set usable_area [expr {$core_area - $keepout_area}]

set total [expr {$chip_cell_area + $partition_cell_area + $memory_area + $other_macro_area}]
set utilization [expr {100.0 * $total / $usable_area}]

puts [format "%-34s %8s %14s" item cells "area (um2)"]
puts [format "%-34s %8d %14.0f" "$chip standard cells" $chip_cells $chip_cell_area]
puts [format "%-34s %8d %14.0f" "$partition standard cells" $partition_cells $partition_cell_area]
puts [format "%-34s %8d %14.0f" "$partition memories" [expr {[llength $memories] / 2}] $memory_area]
if {$other_macro_area > 0.0} {
  puts [format "%-34s %8s %14.0f" "$chip other macros" "" $other_macro_area]
}
puts [format "%-34s %8s %14.0f" total "" $total]
puts [format "%-34s %8s %14.0f" "core ($core_width x $core_height um)" "" $core_area]
puts [format "%-34s %8s %14.0f" "core less the keep-out" "" $usable_area]
puts [format "utilization %.2f%%, target at most %.1f%%" $utilization $target_pct]

if {$utilization > $target_pct} {
  fail [format "%.2f%% exceeds %.1f%%" $utilization $target_pct]
}
puts [format "PASS utilization: %.2f%%" $utilization]
exit 0
