source flow/bombarral/setup.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]

# The clk_ref trunk starts at u_refmux and runs from there to the south side. Left to the placer, the
# multiplexer can go to the east side, 1.5 mm up from its pad, and that wire makes the trunk up to 3.2 ns later
# and spreads its taps wider than the clock stage evens out. It stands in front of the clk_ref pad
set mux [$block findInst u_refmux.u_cell]
set pad [$block findInst [pad_instance clk_ref]]
set core [$block getCoreArea]
set pad_box [$pad getBBox]
set site_width 0.48
set row_height 3.78
set inset 30.0
set core_x [ord::dbu_to_microns [$core xMin]]
set x [ord::dbu_to_microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
set y [expr {[ord::dbu_to_microns [$core yMin]] + round($inset / $row_height) * $row_height}]
if {[ord::dbu_to_microns [$pad_box yMax]] > [ord::dbu_to_microns [$core yMin]]} {
  error "the clk_ref pad is not on the south side"
}
place_inst -name [$mux getName] -location [list $x $y] -status FIRM
puts [format "u_refmux placed at %.2f %.2f um, in front of the clk_ref pad" $x $y]
write_db $build/floorplan.odb
