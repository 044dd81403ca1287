# no guide of a signal or clock net on Metal1 to Metal4 enters the keep-out deeper than the routing cell that
# straddles its edge, where the wire itself stays outside the blockage
proc check_keepout {} {
  set block [ord::get_db_block]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set keepout [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set cell ""
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set side [expr {min([$box dx], [$box dy])}]
      if {$cell eq "" || $side < $cell} {
        set cell $side
      }
    }
  }
  set entered {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {![dict exists $keepout $layer]} continue
      lassign [dict get $keepout $layer] x0 y0 x1 y1
      lassign [list [expr {$x0 + $cell}] [expr {$y0 + $cell}] [expr {$x1 - $cell}] [expr {$y1 - $cell}]] x0 y0 x1 y1
      set box [$guide getBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend entered "[$net getName]/$layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]"
      }
    }
  }
  if {[dict size $keepout] != 4} {
    error "the keep-out has [dict size $keepout] blocked layers, where Metal1 to Metal4 were expected"
  }
  if {[llength $entered]} {
    error "[llength $entered] guides enter the keep-out:\n[join $entered \n]"
  }
  puts "keep-out on [join [dict keys $keepout] {, }]: no guide enters it beyond the [ord::dbu_to_microns $cell] um routing cell at its edge"
}
