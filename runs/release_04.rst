Release 1.1: setup with the metal fill, and the partition's views against flat timing
=====================================================================================

Release 1.1 closes the two timing items that release 1.0 left open (runs/release_03.rst). The RTL, the outline and
the pad map are those of release 1.0, and the partition's layout comes out of its flow as before. From a fresh
clone of commit ``d909d52`` with an empty build folder, ``make signoff THREADS=8 TOOL_THREADS=7
SIGNOFF_FLAGS=--record`` took 77 minutes (4,609 s): it rebuilt both levels to GDS, ran the whole sign-off of the
partition (run ``swcore_signoff_08``) and of the chip (run ``bombarral_signoff_07``) and then the project's own checks, two of
them new: ``make view-match`` and ``make fill-coupling``. Both whole runs give SIGNOFF PASS and every own check
passes. ``make handoff``, the fault targets of the new checks, and the release runs of the chip
(``bombarral_release_02``) and of the partition (``swcore_release_03``) followed on the same build.
Commit ``d909d52`` is ``dc4d140`` with the fill check's fault multiplier raised (section The metal fill). A first
clean run of ``dc4d140`` gave the same sign-off figures, to the last digit, and the chip's release run passed on
it, but its build folder was lost with the machine before the partition's release run, so every figure here is
from the run of ``d909d52``.

.. image:: release_04.png
   :alt: Final chip layout: pad ring, swcore at the centre, the routed ring of port units, keep-out at the north-east

Sign-off
--------

.. code-block:: text

   swcore, whole run (swcore_signoff_08)
   PASS  slack        63 of 63 items passed, 264 s
   PASS  crossings    6 of 6 items passed, 289 s
   PASS  lvs          12 of 12 items passed, 566 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  drc          3 of 3 items passed, 1212 s
   figures: ... cell_area_um2=7.1272e+05 ... power_mw=27.31 period_ns=8.51 setup_slack_ns=0.41168 hold_slack_ns=0.09739
   SIGNOFF PASS swcore: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

   bombarral, whole run (bombarral_signoff_07)
   PASS  crossings    18 of 18 items passed, 584 s
   PASS  slack        69 of 69 items passed, 584 s
   PASS  constrained  26 of 26 items passed, 637 s
   PASS  clocks       27 of 27 items passed, 637 s
   PASS  lvs          23 of 23 items passed, 1446 s
   PASS  drc          3 of 3 items passed, 2584 s
           note: not counted: 1013 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   figures: ... synth_cells=31947 ... cell_area_um2=9.5762e+05 ... power_mw=70.782 period_ns=8.51 setup_slack_ns=0.36379 hold_slack_ns=0.059715
   SIGNOFF PASS bombarral: 30 passed; not applicable: frozen, rebuilt, faults, record

   own checks (make signoff-scripts)
   scan-shift PASS, gate-latency-routed PASS, flat-timing PASS 141 s, view-match PASS 49 s, fill-coupling PASS 286 s,
   check-utilization PASS, check-keepout PASS, check-ir-sum PASS, check-current-density PASS, xcheck PASS,
   board-timing PASS, doc-figures PASS
   ci: 12 passed, 0 failed

   bombarral, --release -j 8 --out build/signoff/bombarral.release (bombarral_release_02), 1,620 s
   PASS  slack        69 of 69 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS bombarral: 31 passed; not applicable: frozen, rebuilt, faults

   swcore, --release -j 8 --out build/signoff/swcore.release (swcore_release_03), 865 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed
   figures: ... setup_slack_ns=0.41168 hold_slack_ns=0.09739 ...
   SIGNOFF PASS swcore: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The partition's views
---------------------

The chip's sign-off times the partition by its Liberty views. In release 1.0 flat timing of both netlists read
the worst func setup at the slow corner at +0.138 ns, from ``u_swcore/u_xbar.egr_valid[3]`` into port 3's
``latency_max``, where the chip's sign-off read +0.341 ns through ``egr3_valid``, and the chip's last ECO gave the
partition's clock pin 0.07 ns more hold uncertainty for an offset at its inputs whose cause was not found.

``make view-match`` now times every partition pin both ways. One session reads the chip netlist with the views,
the other both netlists flat, each with sign-off's SPEF files, and each pin gets the worst setup and hold slack of
the leaf pins that only it reaches: the loads inside the partition for an input, the loads outside for an output.
Clock reconvergence pessimism removal is off in both, since a pin's slack in the timer leaves some of it out, and
not alike at the two levels; boundary paths share only the chip's tree, so the comparison loses nothing. Term by
term on the worst pins (``egr3_valid``, ``igr5_data[7]``, ``egr7_data[18]``, ``igr4_stamp``): the clock reached
the partition's pin 9 ps later through the views, from the lumped load of the pin, and the derates agree, since
the model writer folds them into the views' checks and leaves the delay arcs nominal for the chip to derate. The
arcs themselves and the boundary wires did not agree, for three causes:

- The views were written from the flow's own extraction, which uses the nominal RC at every corner and no
  coupling. Sign-off and flat timing read sign-off's extraction, with the maximum RC at the slow corner and the
  minimum at the fast one. A view written from sign-off's SPEF of the same layout moved the clock-to-output arc
  of ``egr3_valid`` from 2.947 to 3.154 ns and the hold check of ``igr5_data[7]`` from 1.047 to 1.147 ns (slow).
  The partition's flow now runs sign-off's extraction on its final layout (``build/swcore/final_signoff``) and
  writes each corner's view from it, one corner a session.
- Flat timing joined each net that crosses a partition pin from both SPEF files but kept only the grounded part
  of the partition's side. ``egr7_data[18]`` carried 12.5 fF in flat timing where its wires hold 20.4 fF, and
  flat timing read the outputs' hold up to 0.052 ns tighter and their setup up to 0.063 ns better than the
  layout has. The timer's copy of the partition SPEF now writes coupling on port nets as ground capacitance.
- In the shift mode the chip bounds ``rst_n`` by ``set_max_delay 8.5 -ignore_clock_latency``, and through the
  bypassed synchronizers that bound reaches ``rst_core_n`` and ``rst_switch_n``. A view's checks count the
  partition's inner clock latency, which the bound ignores, so the views read it 1.41 ns optimistic at the slow
  corner. Those two pins' setup and recovery checks now take the latency back (1.385 and 1.390 ns at the slow
  corner, measured in each view's session as the slack that ideal clocks take from them), which leaves them
  1.38 ns pessimistic in func and bist.

Views minus flat timing, in ns, at every partition pin of each group (positive: the views read more slack). The
views of release 1.0 are compared on its own layout, with the corrected flat timing:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - func, slow (1.0)
     - -0.108 to +0.081
     - +0.001 to +0.137
     - +0.112 to +0.366
     - -0.322 to -0.102
   * - func, slow (1.1)
     - -1.382 to +0.011
     - -0.012 to +0.019
     - -0.015 to -0.008
     - +0.006 to +0.011
   * - func, fast (1.0)
     - -0.110 to -0.027
     - +0.029 to +0.104
     - +0.005 to +0.101
     - -0.091 to -0.006
   * - func, fast (1.1)
     - -0.613 to +0.005
     - -0.006 to +0.013
     - -0.006 to -0.004
     - +0.003 to +0.005
   * - shift, slow (1.0)
     - -0.108 to +1.408
     - +0.001 to +0.137
     - +0.112 to +0.366
     - -0.322 to -0.102
   * - shift, slow (1.1)
     - -0.020 to +0.018
     - -0.012 to +0.019
     - -0.015 to -0.009
     - +0.006 to +0.011
   * - shift, fast (1.0)
     - -0.110 to +0.570
     - +0.029 to +0.104
     - +0.005 to +0.101
     - -0.091 to -0.006
   * - shift, fast (1.1)
     - -0.018 to +0.007
     - -0.006 to +0.013
     - -0.007 to -0.004
     - +0.003 to +0.005

The bist mode reads as func at every pin in both releases. The -1.382 and -0.613 ns of release 1.1 are the
reset inputs in func, pessimistic by their inner clock latency.

The tolerance of ``make view-match`` is 0.02 ns, optimistic side only. What remains is the views' lumped load at
each pin. A view gives a pin its inner wire as capacitance, where flat timing sees the wire's resistance shield
part of it: the clock pin arrives about 9 ps later through the views at the slow corner, so inputs read a little
more setup and less hold and outputs the reverse, and the seven inputs whose inner nets run up to 1 mm to their
loads (``igr3_sof``, ``scan_in[1]``, ``igr3_eof``, ``igr2_sof``, ``igr2_eof``, ``igr0_eof``, ``scan_in[0]``,
0.08 to 0.19 pF) arrive later still. The largest optimism is 0.019 ns, the hold of ``igr3_eof`` at the slow
corner. The chip's last ECO gives the partition's clock pin that tolerance of hold uncertainty in place of
0.07 ns. ``make view-match-fault`` reads the slow view at the fast corner, as a view written with the slow corner
loaded would be, and the check fails on 1,529 pin slacks (``FAIL func fast_1p32V_m40C egr0_bytes[0] hold: views
1.3882 ns, flat 0.2239 ns, +1.1643 ns optimistic``).

The metal fill
--------------

The fill estimate of release 1.0 lost up to 0.436 ns of setup, on the paths from port 3 into ``u_regs``, and read
-0.124 ns in func at the slow corner. On the release layout the worst path with the fill ran from
``u_swcore/u_xbar.egr_valid[3]`` to ``u_port3.u_tx_mac.latency_max[2]``:

.. image:: release_04_path_before.png
   :alt: Release 1.0: the worst setup path with the fill, from port 3's logic west round the partition to the control fence and back

.. code-block:: text

     5 rebuffer29759 (sg13g2_inv_2) at 1648.3 710.6, drives net29760, 749 um of wire
     6 rebuffer29760 (sg13g2_inv_4) at 942.7 699.3, drives net29761, 2761 um of wire
     7 _39368_ (sg13g2_nor2_1) at 1364.2 2158.4, drives _16575_, 229 um of wire
     8 rebuffer26117 (sg13g2_inv_1) at 1592.2 2158.4, drives net26118, 505 um of wire
     9 rebuffer26118 (sg13g2_inv_4) at 2047.7 2158.4, drives net26119, 2197 um of wire
    10 _39374_ (sg13g2_a22oi_1) at 2099.0 710.6, drives _16581_, 6 um of wire

``_39368_`` merges ``latency_clear``, a register of ``u_regs`` broadcast to every port, into port 3's update of
``latency_max``. With one neighbour in port 3 and one in the control fence it joined no fence, so the placer put
it in the free row beside the control fence, and the path went 6.5 mm, mostly on Metal4 and Metal5 along the
partition's west and north edges and down its east edge. The chip's own core fill keeps only the minimum spacing
of 0.42 um from drawn metal, and most of the wire edge that faces fill does so at 0.42 to 0.5 um (zoom on
``net29761`` at the partition's west edge, 20 um square, Metal4 wires solid and fill outlined):

.. image:: release_04_fill_before.png
   :alt: Release 1.0: Metal4 wires and fill beside net29761

The placement now gives a cell between units to the one unit that its outputs feed, counts a net of more than 16
pins only by its driver, and puts each side's ``latency_pair`` with the side's first port, so that only the
register leg to ``latency_all`` crosses the ring (Chip floorplan, section Placement of the units). On a trial
layout that took the worst setup with the fill to +0.077 ns. The first clean run of these changes, from commit
``fdf381c`` (runs ``swcore_signoff_07`` and ``bombarral_signoff_06``), gave SIGNOFF PASS at both levels, but its
utilization check failed at 53.05%, over the 53% of the frozen outline: the chip's last ECO had added 1,575
buffers for 24 ends within 0.04 ns of its 0.2 ns setup margin. It repairs setup by sizing only now, and on the
same routed layout that gave 52.84%, sign-off setup +0.364 ns and flat setup with the fill +0.283 ns. Commit
``dc4d140`` carries that change alone.

``make fill-coupling`` is a check of ``make signoff``: flat timing of both levels with the fill's estimate must
keep positive slack, setup, hold, recovery and removal, in func, shift and bist at the slow, fast and typical
corners. The measurement runs in tiles of 100 um. Each wire box belongs to the tile that holds its centre and is
measured against everything within 3.07 um of it, the largest lateral reach of 2.52 um and the 0.55 um growth
for fill above and below, so it meets the same fill and shields as in one pass over the die; the per-net results
equal the untiled run's to 1.5e-13 fF on every one of the 82,682 nets of release 1.0. The check took 286 s
on eight workers, where the estimate of release 1.0 took 1,962 s. ``make fill-coupling-check-fault`` multiplies
the fill on the worst setup path's nets and must see the check fail below -1 ns. Written for release 1.0, where
that path carried 92 fF of fill, it multiplied by ten, and on this layout it did not see the check fail: the
worst path is short and its fill ten times over cost 0.36 ns, leaving +0.008 ns. The multiplier is now 100, and
the check then fails at -2.589 ns (``FAIL func slow_1p08V_125C setup: -2.5889 ns with fill at
u_port1.u_rx_mac.borrow$_DFFE_PN0P_/D``).

Worst slack in flat timing with the fill, in ns, setup and hold (without the fill in brackets):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Release 1.0, setup
     - Release 1.1, setup
     - Release 1.0, hold
     - Release 1.1, hold
   * - func, slow
     - -0.139 (+0.124)
     - +0.283 (+0.364)
     - +0.277 (+0.297)
     - +0.268 (+0.295)
   * - func, fast
     - +2.647 (+2.613)
     - +2.683 (+2.672)
     - +0.076 (+0.069)
     - +0.080 (+0.077)
   * - func, typical
     - +2.228 (+2.176)
     - +2.272 (+2.250)
     - +0.169 (+0.176)
     - +0.160 (+0.172)
   * - shift, slow
     - +3.636 (+3.765)
     - +3.429 (+3.632)
     - +0.277 (+0.297)
     - +0.268 (+0.295)
   * - shift, fast
     - +7.151 (+7.184)
     - +7.446 (+7.468)
     - +0.076 (+0.069)
     - +0.080 (+0.060)
   * - shift, typical
     - +6.217 (+6.357)
     - +6.383 (+6.522)
     - +0.169 (+0.176)
     - +0.160 (+0.172)

The bist mode reads as func at every corner. Recovery and removal keep at least +1.0 and +0.139 ns with the fill.

.. code-block:: text

   release 1.0
   largest setup loss: 436.4 ps (func slow_1p08V_125C, u_regs.latency_pair[6]$_DFF_PN0_/D)
   largest hold loss: 18.6 ps (shift fast_1p32V_m40C, u_port6.u_rx_mac.g_lane[2].lane_byte[2]$_DFF_P_/SCD)
   FAIL func slow_1p08V_125C setup: -0.1388 ns with fill at u_port3.u_tx_mac.latency_max[2]$_DFFE_PN0P_/D from u_swcore/u_xbar.egr_valid[3]$_DFF_PN0_/Q (0.1293 ns there without), 4 of 32305 endpoints negative

   release 1.1
   largest setup loss: 317.6 ps (func slow_1p08V_125C, u_regs.bus_rdata[29]$_DFFE_PN0P_/D)
   largest hold loss: 23.2 ps (shift typ_1p20V_25C, u_regs.gen_record[4].egr_tag_q[4]$_DFF_PN0_/D)
   PASS fill coupling: 3 modes at 3 corners with fill, no negative setup, hold, recovery or removal slack

The largest loss now falls on a register read inside the control fence, which keeps 0.597 ns with the fill. The
worst setup with the fill is a short path inside port 1, from ``ingress_time[0]`` through the arithmetic of
``borrow`` (picture below, path in the north-west). The writes from ``u_spi.bus_addr`` into the ports' counters
still cross the ring on a leg of logic from the control fence, and lose up to 0.204 ns; they keep 0.971 ns or
more with the fill.

.. image:: release_04_path_after.png
   :alt: Release 1.1: the worst setup path with the fill, short, inside port 1 in the north-west

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``bombarral_signoff_05``)
     - Release 1.1 (``bombarral_signoff_07``)
   * - setup, sign-off, worst of every mode and corner (ns)
     - +0.258
     - +0.364
   * - hold, sign-off (ns)
     - +0.081
     - +0.060
   * - flat timing, setup and hold (ns)
     - +0.138 and +0.069
     - +0.364 and +0.060
   * - flat timing with the fill, setup and hold (ns)
     - -0.139 and +0.076
     - +0.283 and +0.080
   * - extra hold uncertainty at the partition's clock pin (ns)
     - 0.07
     - 0.02
   * - cells of the last ECO
     - 129 hold cells, 4 shift-mode delay cells
     - 884 cells resized and 1 buffer, 21 hold cells, 20 shift-mode delay cells
   * - chip cell area (um2)
     - 953,135
     - 957,617
   * - flat utilization
     - 52.75%
     - 52.84%
   * - summed IR drop, VDD
     - 0.513%
     - 0.517%
   * - power, workload at the typical corner (mW)
     - 70.0
     - 70.8
   * - verdict
     - PASS
     - PASS

What was not run
----------------

The release runs leave out the kit's extra DRC rules at over 10,000 cells; the whole runs ran them on the same
GDS (862 rules for the partition, 863 with density for the chip) and counted no marker. The chip's 1,013 markers
where a bond pad meets its I/O cell lie inside the kit's cells, which sign-off reads as black boxes and does not
count. No extraction of the kit has measured the fill, whose estimate takes it as grounded and counts overlaps of
a net's own wires twice. The view match compares the views with flat timing of the same netlists and SPEF files,
not with a transistor-level simulation. The seven long input nets of the partition were left as they are.

Continuous integration
----------------------

``.ci/run`` ran from a fresh clone of ``d909d52`` with an empty home folder on a machine that ran nothing else,
before the sign-off run, and passed in 956 s, within the 20 minutes that CI aims at, with no check dropped:

.. code-block:: text

   signoff-function-chip        PASS    88s
   signoff-function-swcore      PASS    79s
   signoff-coverage             PASS   103s
   signoff-mutants              PASS   351s
   sim-bist-faults              PASS    73s
   sim-bist-faults-mutants      PASS   107s
   ...
   ci: 16 passed, 0 failed
