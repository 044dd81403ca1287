source flow/swcore/setup.tcl

# The signal pins of a hand-off abstract become flow/swcore/pins.tcl, which the floorplan then places as they are,
# so that the chip level keeps its plan while the partition's inside changes
read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $::env(SWCORE_PIN_LEF)
set master [[ord::get_db] findMaster swcore]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lines [list "# written by flow/swcore/record_pins.tcl from the abstract of the partition" ""]
foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            lappend lines [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
                [$mterm getName] [[$box getTechLayer] getName] [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
                [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
        }
    }
}
set channel [open flow/swcore/pins.tcl w]
puts $channel [join $lines \n]
close $channel
puts "[expr {[llength $lines] - 2}] pins recorded"
