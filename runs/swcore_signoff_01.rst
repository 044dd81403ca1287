swcore sign-off 1: the routed partition of run swcore_route_01
================================================================

The whole sign-off (``signoff run signoff/swcore.toml -j 8``) was run on the final layout of run
``swcore_route_01``: the synthesized netlist ``build/swcore/synth.v``, ``build/swcore/final.def`` and
``build/swcore/final.gds``, the paths that the configuration names. Two earlier runs on earlier layouts were
stopped once their failures were known, and the flow was mended before the third.

Verdict
-------

The third run does not sign off (``SIGNOFF FAIL``, 24 checks passed). Electrical limits fail on three pins
at the slow corner, the equivalence and RTL checks fail on the scan chains, which the configuration does
not declare, the bench catches too few mutants, and the run's figures have no row to be compared with.
Setup slack is 0.411 ns and hold slack 0.065 ns over all modes and corners, and the partition draws
27.3 mW.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, crossings, gatesim
     - pass
   * - placement, macros, grid, antenna, routing, lvs
     - pass
   * - parasitics, corners, slack, clocks, sdc, constrained, exceptions
     - pass (63 of 63 slack items)
   * - power, ir
     - pass
   * - electrical
     - fail, 22 of 28 items
   * - equiv
     - fail, 4 of 6 items
   * - rtl
     - fail, 3 of 6 items
   * - drc
     - pass, main and extra rules, density not checked
   * - mutants
     - fail, 0 of 2 items
   * - record
     - error, 0 of 1 items
   * - levels, goals, faults, frozen, rebuilt
     - not applicable

Failing checks
--------------

**Electrical.** At the slow corner in all three modes, two pins exceed the 1.0 ns slew limit of the
constraints and one SRAM output exceeds its 64 fF load limit:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst _31984_/A2 1.068 ns (at most 1), _25733_/B1 1.067 ns (at most 1)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_xbar.u_bank2.u_sram.u_macro/A_DOUT[33] 66.13 fF (at most 64)

The flow's own extraction reads these nets under the limits, even with 15% in hand, while sign-off's
slow corner takes the extracted capacitance times 1.12. ``make swcore-signoff-eco`` repairs the final
layout on sign-off's own parasitics. On this layout it added 7 buffers and resized 3 cells, with no router
marker afterwards, and a run of the electrical, slack and routing checks alone on the repaired layout
passed all three (28 of 28, 63 of 63 and 6 of 6; setup slack 0.405 ns, hold slack 0.064 ns). The same
round on the build's final layout, whose netlist the equivalence check again proves equal to the RTL,
passed the placement, electrical, slack and routing checks alike.

**Equivalence and RTL.** Both checks compare the layout's netlist without knowing of the scan chains that
the flow stitches after placement:

.. code-block:: text

   fail outputs: 2 of 768 outputs differ from the synthesised netlist: scan_out[0], scan_out[1]
   fail registers: 6730 of 6739 registers' next states differ from the synthesised netlist: bist_start_q, ...
   note: scan that the synthesised netlist lacks goes in [[inserted]] (signoff help logic)
   fail outputs: 50 of 768 outputs differ from the RTL: egr0_eof, egr0_error, egr0_sof, egr0_stamp, ...
   fail macros: 20 of 1628 macro inputs differ from the RTL: u_xbar.u_bank3.u_sram.u_macro/A_BIST_MEN, ...

The configuration needs an ``[[inserted]]`` entry that holds ``scan_en`` at 0 and names the ports
``scan_in*`` and ``scan_out*``, at stage ``layout``. The equivalence check of the project proves the final
netlist equal to the RTL with ``scan_en`` at 0, so these items are expected to pass with that entry. That
the 50 outputs and 20 SRAM inputs of the RTL check follow from the same cause is not yet shown.

**Mutants.** The bench catches 22 of 30 drawn mutants (73%, at least 85% asked) and 11 of 20 in control
logic (55%, at least 70%):

.. code-block:: text

   fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
   survivor 3 (all): rtl/swcore/free_list.sv:65: bit 3 of a constant inverted in 'release_cell == c[7:0]'
   survivor 8 (all): rtl/swcore/sram_512x64.sv:15: u_mbist.write inverted at pin A_BIST_WEN of u_xbar.u_bank0.u_sram.u_macro
   survivor 100 (control): rtl/swcore/swcore.sv:683: reg_done is never reset

The survivors are for the bench to catch. The layout does not bear on them.

**Record.** The run's figures are compared with a committed row that does not exist yet:

.. code-block:: text

   error run: runs/signoff.csv has no row for swcore: run once with --record, and commit it

Earlier runs
------------

The first run failed the placement check on one cell, ``hold13444``, a hold buffer that repair had added to
port 7's region group and placed where the regions of ports 6 and 7 overlap. The regions are now taken off
after placement. The second run failed the electrical check on three counts. 160 pins at the slow corner
reached up to 1.67 ns of slew, all on the buffer trees that carry a tie cell's constant to unused flop
resets. 923 ports met logic with no buffer between. Two nets read 1.06 ns at the typical corner. The route
stage now buffers every port, sets the drivers of constant nets to size 4 and repairs with 10% of the slew
and load limits in hand, and the third run passes those items.

Open
----

The configuration's ``[[inserted]]`` entry is missing, and so is a recorded row of figures. The bench's
mutant score is below its bars. The repaired layout of ``make swcore-signoff-eco`` is now the final layout
in the build, and it has not had a whole run, so its DRC, LVS and the other layout checks are open, as is
the density rule of the DRC.
