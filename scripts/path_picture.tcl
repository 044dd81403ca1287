# the cells of one timing path and the nets they drive: openroad -exit scripts/path_picture.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef $::env(PATH_PICTURE_LEF)] {
  read_lef $lef
}
read_def $::env(PATH_PICTURE_DEF)
set block [ord::get_db_block]

# the data path's cells in report order, from the block that ends at the named endpoint
set channel [open $::env(PATH_PICTURE_REPORT)]
set report [read $channel]
close $channel
set endpoint $::env(PATH_PICTURE_ENDPOINT)
set start [string first "Endpoint: $endpoint\n" $report]
if {$start < 0} {
  error "no path to $endpoint in $::env(PATH_PICTURE_REPORT)"
}
set start [string last "Startpoint:" $report $start]
set stop [string first "data arrival time" $report $start]
set cells {}
foreach line [split [string range $report $start $stop] \n] {
  # the partition's own cells are not in the chip's DEF; the path enters the picture at its pin
  if {[regexp {[v^] (\S+)/[A-Z0-9_]+ \((sg13g2_\w+)\)$} $line -> name master] && ![string match *clk* $name]
      && ![string match u_swcore/* $name]} {
    if {[lindex $cells end] ne $name} {
      lappend cells $name
    }
  }
}
if {[llength $cells] < 2} {
  error "the path to $endpoint names fewer than two cells"
}

# each cell and the net that it drives, numbered along the path
set channel [open $::env(PATH_PICTURE_CELLS) w]
foreach {name box} [list die [$block getDieArea] partition [[$block findInst u_swcore] getBBox]] {
  puts $channel [join [list 0 $name - {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] -] \t]
}
set number 0
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no cell $name in the DEF"
  }
  set driven -
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $number < [llength $cells] - 1} {
      set driven [[$iterm getNet] getName]
    }
  }
  set box [$inst getBBox]
  puts $channel [join [list [incr number] $name [[$inst getMaster] getName] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] $driven] \t]
}
close $channel
