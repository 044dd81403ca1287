Release 1.2: ECO 1, the clock gates' test enable from scan_en
=============================================================

In release 1.1 every clock gate took ``test_mode`` on its test enable, 345 gates in ``swcore`` and 216 at the chip
level, so capture never exercised the gates' enables and no frame was received in test mode (design review, row
I). ECO 1 gives every gate ``scan_en`` instead, in metal only, on release 1.1's routed databases. The frozen RTL
and scripts stay as they are and ``make`` still rebuilds release 1.1; the RTL and bench changes are patches in
``eco/`` that make applies to a copy. From a fresh clone of commit ``2994534`` with an empty build folder,
``make signoff THREADS=8 TOOL_THREADS=7 SIGNOFF_FLAGS=--record`` took 214 (12,815 s) minutes: it rebuilt release
1.1's layouts of both levels, made the partition's ECO, its GDS and its views from sign-off's extraction of the ECO
layout, then the chip's ECO with those views and its GDS with the fill made again, ran the whole sign-off of
``swcore_eco1`` (run ``swcore_eco1_signoff_01``) and of ``bombarral_eco1`` (run ``bombarral_eco1_signoff_01``),
and the project's own checks on the ECO layouts. Both whole runs give SIGNOFF PASS and every own check passes.
``make handoff`` and the release runs of both ECO configurations (``swcore_eco1_release_01``,
``bombarral_eco1_release_01``) followed on the same build. The run took long because the machine was shared: the
working build's own checks, a CI run and the release runs (below) ran beside parts of it.

.. image:: release_05_nets.png
   :alt: The chip nets that ECO 1 routed again, drawn over the die outline, coloured by metal layer

The change
----------

The partition's ``test_mode`` pin drives one ``sg13g2_buf_2``, and the tree behind it feeds nothing but the 345
gates' test enables, through buffers and an even number of inverters. The ECO moves that buffer's input to the
``scan_en`` pin's net, which had one load, so one connection serves every gate. At the chip ``test_mode`` also
feeds the test clock multiplexers, the reset bypasses, the SPI shift reset and the partition's pin, which keeps its
driver. Each buffer sub-tree that feeds gates alone moves at its input, and each gate on a mixed net moves alone, to
the nearest ``scan_en`` net of true polarity with a load to spare under the fanout of 8. The chip's ``scan_en``
tree has 886 such nets with 2,220 free loads, and it begins with the shift stage's chain of eleven hold delay cells,
so a gate hung on a leaf takes the delay that its neighbours' scan enables take. The first pass of the script saw
those delay cells as loads and found only the pad's net. They are now counted as repeaters.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``swcore_eco1``
     - ``bombarral_eco1``
   * - clock gates on ``scan_en``, before and after
     - 0 and 345
     - 0 and 216
   * - buffer sub-trees moved at their input
     - 1 (every gate)
     - 26 (201 gates)
   * - single gates moved
     - 0
     - 15
   * - farthest move, pin to the nearest pin of its new net
     - beside the pin
     - 42.0 um
   * - nets routed again (sign-off's ``nets_rerouted``)
     - 2
     - 46
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - router markers, antenna violations after the route
     - 0, 0
     - 0, 0
   * - largest fanout of a touched net
     - 2
     - 8
   * - largest load and slew of a touched net (slow corner)
     - 0.020 pF, 0.056 ns (``scan_en``)
     - 0.257 pF, 0.854 ns (``net17832``)

The partition's ``test_mode`` net keeps only its pin. The chip's touched nets are mostly short leaves beside the
port units; the long ones in the picture are the ``test_mode`` tree's own trunk around the ring, routed again
because some of its loads left it. Its largest slew, 0.854 ns on ``net17832``, is within the 1.0 ns that the
constraints set. Fanout, load and slew come from ``make eco1-net-report`` on each whole run's netlist and slow
extraction.

Shift timing of scan_en
-----------------------

In ``func`` and ``bist`` ``scan_en`` is held at 0, as ``test_mode`` was. In ``shift`` ``scan_en`` now reaches
each gate's test enable, with a setup and hold check against the gate's clock. Release 1.1 timed ``scan_en`` only
at the scan flops' scan enables, since the gates' test enables were held by ``test_mode``'s case analysis. Worst
slack in ns from the whole runs' tables (``make eco1-enable-timing``), beside the scan flops of the same runs, whose
paths the ECO did not touch, and the same flops in release 1.1 (``signoff run --only parasitics,slack`` of the base configurations on release
1.1's layouts of the working build, whose slack figures equal those of the clean run's rebuild):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - gates, setup
     - gates, hold
     - scan flops, setup
     - scan flops, hold
     - release 1.1 scan flops, setup and hold
   * - partition, slow
     - +18.087
     - +0.825
     - +17.981
     - +0.563
     - +17.998, +0.551
   * - partition, fast
     - +20.362
     - +0.345
     - +20.229
     - +0.250
     - +20.234, +0.246
   * - chip, slow
     - +20.124
     - +2.120
     - +4.430
     - +1.431
     - +4.430, +1.431
   * - chip, fast
     - +26.138
     - +0.833
     - +7.660
     - +0.538
     - +7.660, +0.538

The worst hold at a gate is +0.345 ns at the fast corner, in the partition, where the former ``test_mode`` tree
now hangs on the ``scan_en`` pin's net; the extra load of its first buffer moved the partition's scan flops by
0.012 ns at most. At the chip a moved gate sits behind the scan tree's hold delay chain, so its hold is wider than
its neighbouring flops'. At the pads the board timing table reads
``scan_en`` set-up 10.922 ns before ``clk_core`` in shift (release 1.1: 10.931 ns), within the tester's 30
ns, and no hold needed.

Sign-off
--------

.. code-block:: text

   swcore_eco1, whole run (swcore_eco1_signoff_01)
   PASS  frozen       3 of 3 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 720 s
   PASS  electrical   28 of 28 items passed, 756 s
   PASS  slack        63 of 63 items passed, 761 s
   PASS  coverage     3 of 3 items passed, 811 s
   PASS  drc          3 of 3 items passed, 2697 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 79 s
   figures: ... power_mw=27.312 period_ns=8.51 setup_slack_ns=0.41168 hold_slack_ns=0.09739 ...
            cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
   SIGNOFF PASS swcore_eco1: 31 passed; not applicable: rebuilt, levels, record

   bombarral_eco1, whole run (bombarral_eco1_signoff_01)
   PASS  equiv        6 of 6 items passed, 273 s
           note: compared only with scan_en = 0, u_swcore/scan_in[0] = 0, u_swcore/scan_in[1] = 0
   PASS  frozen       3 of 3 items passed, 352 s
   PASS  electrical   28 of 28 items passed, 881 s
   PASS  slack        69 of 69 items passed, 924 s
   PASS  gatesim      24 of 24 items passed, 1829 s
   PASS  drc          3 of 3 items passed, 5596 s
           note: not counted: 1013 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 125 s
   figures: ... power_mw=70.788 period_ns=8.51 setup_slack_ns=0.36379 hold_slack_ns=0.059684 ...
            cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=46
   SIGNOFF PASS bombarral_eco1: 32 passed; not applicable: rebuilt, record

The partition's figures are those of release 1.1 to the last digit (setup +0.41168 ns, hold +0.09739 ns), and the
chip's setup too (+0.36379 ns); the chip's hold moved from +0.059715 to +0.059684 ns. The frozen check compares
each ECO layout with release 1.1's routed DEF that the same run rebuilt, and finds the same cells in the same
places, fill cells included, the same pins and the same outline. The equivalence check compares the ECO netlist
with the patched RTL's synthesis, ``scan_en`` held at 0 and ``test_mode`` free, so that a gate left on
``test_mode`` fails it. Each configuration's faults were planted and failed as they must: the ECO script leaving one
gate on ``test_mode`` fails the equivalence at both levels (44 of 6,739 registers differ in the partition), and
the partition's structural check names the gate left behind.

Own checks
----------

.. code-block:: text

   own checks (make signoff-scripts-eco1)
   eco1-check-gates PASS (345 and 216 gates from scan_en), eco1-check-gates-fault PASS, eco1-scan-shift PASS
   (7,730 and 7,732 flops, 512 bits intact, capture kept and loaded as expected at both levels),
   eco1-scan-shift-fault PASS, gate-latency-routed PASS (6 cycles), flat-timing PASS 399 s (+0.364 / +0.060 ns),
   view-match PASS 138 s (at most 0.019 ns optimistic, hold of igr3_eof, shift, slow), fill-coupling PASS 897 s
   (+0.283 / +0.080 ns with the fill), check-utilization PASS (52.84%), check-keepout PASS, check-ir-sum PASS
   (VDD 6.210 mV, 0.517%), check-current-density PASS (worst 0.334 of the limit), eco1-xcheck PASS (1004 samples),
   board-timing PASS (15 figures), doc-figures PASS, eco1-enable-timing PASS, eco1-enable-timing-fault PASS,
   eco1-sim-release-rtl PASS, eco1-gate-toggles PASS 346 s, eco1-gate-toggles-fault PASS
   ci: 20 passed, 0 failed

   net report (scripts/eco_net_report.tcl as make eco1-net-report runs it, by hand on this build after the run)
   swcore_eco1     2 nets, worst scan_en: fanout 2, 0.020 pF, 0.056 ns
   bombarral_eco1  46 nets, worst net17832: fanout 2, 0.257 pF, 0.854 ns; largest fanout 8

   swcore_eco1, --release -j 6 --out build/signoff/swcore_eco1.release (swcore_eco1_release_01)
   PASS  faults       2 of 2 items passed, 73 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS swcore_eco1: 32 passed; not applicable: rebuilt, levels

   bombarral_eco1, --release -j 6 --out build/signoff/bombarral_eco1.release (bombarral_eco1_release_01), 4,151 s
   PASS  slack        69 of 69 items passed, 1722 s
   PASS  drc          3 of 3 items passed, 4022 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 116 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bombarral_eco1: 33 passed; not applicable: rebuilt

Faults seen to fail on this build, beside those of sign-off: ``make eco1-check-gates-fault`` (one partition gate
moved back to ``test_mode``: 1 of 345; release 1.1: 345 of 345 and 216 of 216), ``make eco1-scan-shift-fault``
(release 1.1's netlists: both registers whose gate is closed load in capture), ``make eco1-enable-timing-fault``,
``make eco1-sim-release-rtl`` (the ``test_mode`` run on release 1.1's RTL: a frame not sent), ``make
eco1-gate-toggles-fault`` (no ``test_enable`` edge without the workload run), ``make eco1-net-report-fault`` and,
in CI, ``make eco1-lint-fault`` and ``make eco1-check-gates-placed-fault``.

The bench
---------

The ``test_mode`` run joins the twelve bench runs, with its outcome from the reference model: with ``test_mode``
high and ``scan_en`` low, frames with a bad FCS, a runt, a receive error and an unlisted GOOSE are dropped and
good bulk frames of one to five cells leave by the reset masks, every port checked against the model. The filter
run's checks moved into the forwarding run to keep the count at twelve. The workload run raises ``scan_en`` for
six core cycles while ``rst_n`` holds every register in reset, since in the netlists ``scan_en`` also selects the
chains. With the pulse after the reset instead, the run failed on the netlists, as it must. The scan shift bench
adds one capture cycle with ``scan_en`` low between two loads: at each level a register behind a closed gate keeps
its value and one behind an open gate loads.

Sign-off's coverage of this design counts lines and branches, not toggles, so ``make eco1-gate-toggles`` builds the
bench with toggle coverage of ``clock_gate`` alone: every port bit rises and falls, ``test_enable`` 561 times each
way. Survivors of the mutant draws, none of them in the ECO's change: partition 26 of 30 and 14 of 20, the ten
survivors of runs/bench_03.rst; chip 26 of 30 and 19 of 20. Of the chip's five, two are partition survivors 8 and 9;
mutant 0 sets ``event_message`` at a frame's start, which the message byte overwrites; mutant 15 holds one FIFO
reset bypass in its test position, which changes only the release's timing that simulation does not model; mutant
107 sets ``frame_lost`` one cycle late, when the next state sets it anyway.

What was not run
----------------

- The ``test_mode`` run sends no PTP or priority frame, since the bench's delimiter times follow ``clk_ref``'s
  period, and it does not read the counters, since in test mode the one SPI transaction that is framed comes after
  the reset that clears them.
- The ``reset_chip`` run still lowers ``test_mode`` while ``rst_n`` is high, which the interface does not ask for.
- The capture check tests two gates a level; the structural check covers every gate.
- The kit's extra DRC rules ran in both whole runs and not in the release runs, which leave them out above 10,000
  cells.
- CI was not timed on a quiet machine. ``make ci THREADS=4`` at ``dbaa178`` passed its 21 steps under load (one of
  them again after a leftover folder from an aborted start), and the README gives the estimate.
- The release runs ran beside other work: the partition's beside the chip's whole run's DRC, and the chip's
  beside the own checks and the partition's release run.
- ``make eco1-net-report`` came after the build commit, and was run by hand on the build of the clean run.
