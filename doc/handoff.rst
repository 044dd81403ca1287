Hand-off notes
==============

The hand-off package holds the layouts, netlists, parasitics, constraints and views of both levels of
Bombarral-PBS, the chip ``bombarral`` and its partition ``swcore``, at release 1.3. ``make handoff`` gathers it
from the final layouts and the last whole sign-off run of each level (``swcore``, ``bombarral``) into
``build/handoff/``, and writes ``manifest.sha256`` with the SHA-256 of every file. The target stops if a sign-off
parasitics file or the routed read latency is missing.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - run
     - release 1.3 (runs/release_09.rst): both levels laid out and signed off in the project's build folder,
       then ``make handoff`` (26 files and the manifest)
   * - commit
     - ``87883d8``
   * - sign-off
     - SIGNOFF PASS in the whole runs ``swcore_signoff_10`` and ``bombarral_signoff_08``
       (``build/signoff/swcore`` and ``build/signoff/bombarral``), and in the release runs
       ``swcore_release_04`` and ``bombarral_release_03``

Package
-------

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner or mode
     - Make target
   * - ``bombarral/final.gds``
     - chip layout with seal ring, the partition's layout, metal, Activ and GatPoly fill
     -
     - ``make bombarral-gds``
   * - ``bombarral/final.def``
     - chip placement and routing, fill cells included, metal fill not
     -
     - ``make bombarral-eco``
   * - ``bombarral/final.v``
     - routed chip netlist, ``swcore`` and the pads as cells
     -
     - ``make bombarral-eco``
   * - ``bombarral/final_<corner>.spef``
     - sign-off's extracted parasitics of the chip level
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - ``make signoff-chip``
   * - ``bombarral/bombarral_func.sdc``, ``bombarral_shift.sdc``, ``bombarral_bist.sdc``
     - chip constraints
     - ``func``, ``shift``, ``bist``
     - none (source)
   * - ``bombarral/bombarral_board.sdc``
     - board load, input driver and derates, read by each mode
     - every mode
     - none (source)
   * - ``bombarral/pad_map.rst``
     - pad order, rules and supply pads
     -
     - none (source)
   * - ``bombarral/pad_positions.rst``
     - pad positions on the die, generated from the chip floorplan
     -
     - ``make doc-pad-map``
   * - ``swcore/final.gds``
     - partition layout with the kit's cell and SRAM layouts
     -
     - ``make swcore-gds``
   * - ``swcore/final.v``
     - routed partition netlist, the SRAMs as cells
     -
     - ``make swcore-eco``
   * - ``swcore/swcore.lef``
     - abstract: outline, signal pins on Metal2 to Metal5, TopMetal1 supply pins, blockages
     -
     - ``make swcore-views``
   * - ``swcore/swcore_slow.lib``, ``swcore_typ.lib``, ``swcore_fast.lib``
     - timing views of the partition's final layout, written from sign-off's parasitics of that layout
     - slow, typical, fast
     - ``make swcore-views``
   * - ``swcore/final_<corner>.spef``
     - sign-off's extracted parasitics of the partition
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - ``make signoff-swcore``
   * - ``swcore/swcore_common.sdc``, ``swcore_func.sdc``, ``swcore_shift.sdc``, ``swcore_bist.sdc``
     - partition constraints and port budgets, without a case analysis on ``test_mode``, which has no load
     - ``func``, ``shift``, ``bist``
     - none (source)
   * - ``read_latency.txt``
     - bank read latency of the routed netlists of both levels
     -
     - ``make gate-latency-routed``

The chip's SDC files source ``bombarral_board.sdc`` and the partition's mode files source
``swcore_common.sdc``, both by a path under ``constraints/``, so they are read from a folder that keeps that
name. The partition's constraints source the sign-off command's own ``sdc.tcl`` for the mean clock arrival of
its port budgets.

What no check saw
-----------------

Both levels pass their whole sign-off and their release runs. The following lie outside every check:

* Coupling to the metal fill, in sign-off. The fill is added to the GDS only, after the final DEF is written, and
  sign-off extracts its parasitics from the DEF, so no sign-off figure counts the fill's capacitance. ``make
  fill-coupling``, one of the project's checks in ``make signoff``, estimates it from the final GDS as grounded
  capacitance to the fill beside and above and below each wire, an upper bound, and requires flat timing of both
  levels with it to keep positive slack in func, shift and bist at the slow, fast and typical corners. In this
  build the worst setup with the fill is +0.335 ns (func and bist, slow corner), and no end under 0.2 ns of hold
  loses more than 18.2 ps (runs/release_09.rst). No extraction tool of the project has measured the fill.
* The partition's views lump each pin's inner wire, so at the chip level they read a pin's slack up to 0.02 ns
  away from flat timing of both netlists, either way (``make view-match``). The chip's last ECO gives the
  partition's clock pin that much more hold uncertainty, and flat timing of both levels is one of the checks.
* The pad cells' inside. DRC and LVS take the kit's pad, corner, filler and bond pad cells as black boxes (and
  the partition, which its own run checks). The 1,013 markers inside them where a bond pad meets its I/O cell
  (rules ``Pad.fR_M2`` to ``Pad.fR_M5``, ``Pad.fR_TM1`` and ``Pad.fR_TM2``) are not counted (run
  ``bombarral_signoff_08``).
* The I/O supplies in the IR drop. The static IR drop is fed at the four VDD and four VSS pads, does not analyse
  ``IOVDD`` and ``IOVSS``, and leaves out the pads' own current.
* The package. The I/O supply noise of the Switching estimate rests on an assumed QFN-88 lead geometry and
  1 nH/mm of bond wire, not on the package drawing, and leaves 25 mV of its 400 mV budget. It must be repeated
  with the package's inductances.
