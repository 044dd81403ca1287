Release 2.0: first layout and sign-off of the 125 MHz grade
===========================================================

The grade's levels ``swcore_125`` and ``bombarral_125`` were taken to GDS on the working build of commit
``846840e`` (flow as in ``0d5ab2f``), with the partition's views written from sign-off's extraction of its final
layout and the chip laid out on them. Both whole runs give SIGNOFF PASS: the partition's
(``swcore_125_signoff_01``) and then the chip's (``bombarral_125_signoff_01``), both with ``--record``. Every own check of release 1.2 ran on the
grade's layouts and passed but one: with the chip's metal fill taken as grounded, two partition endpoints miss
setup by 0.119 ns. That miss decided the next run (run record release_08).

.. image:: release_07.png
   :alt: The grade's final chip layout: pad ring, swcore at the centre, the routed ring of port units, keep-out at the north-east corner

What the layout needed
----------------------

Three faults of the first pass were found in the reports and mended at their cause, each in a file of the
grade's own:

- The chip's clock stage stopped after 32 rounds of ``clk_ref`` tap balancing with one tap still early. The
  taps spread 3.31 ns, where release 1.2's spread 3.16 ns and met in the 32nd round. The cause was the test
  clock multiplexer ``u_refmux``: the placer had put it on the east side, 1.5 mm from its pad, and the wire from
  it to the trunk made every tap 2.4 ns later (``clk_ref`` insertion 7.70 ns against 4.55 ns) and the far end
  of the west arm later still. ``flow/bombarral_125/clock_mux.tcl`` places it in front of the ``clk_ref`` pad
  before placement. The taps then spread 2.94 ns and met in 30 rounds, and the insertion fell to 4.351 ns at the
  slow corner (release 1.2: 4.545 ns). The clock stage's bound was raised to 48 rounds before the cause was
  found, and stays as a setting.
- Sign-off's extraction of the routed partition read one path 0.18 ns worse than the flow's:
  ``u_bufmgr.walker_busy[1]`` to ``u_bufmgr.issue_cell[4]``, -0.039 ns, which also gave the chip a minimum period
  of 8.039 ns at the partition's clock pin. Release 1.1's last ECO repairs hold and the electrical limits only,
  so ``flow/swcore_125/setup_eco.tcl`` adds a setup round on the same parasitics. The partition then read
  +0.067 ns.
- The chip's last ECO sizes cells alone. ``flow/bombarral_125/setup_eco.tcl`` adds a setup round that sizes and
  then buffers only the ends that still miss. On this build it changed nothing, since the first pass with the
  multiplexer in place left the chip +0.388 ns on sign-off's extraction of the routed layout.

.. code-block:: text

   swcore_125 routed layout, sign-off's parasitics and slack (before the setup round)
   FAIL  slack        61 of 63 items passed, 147 s
        fail setup/func/slow_1p08V_125C: -0.038538 ns (at least 0), u_bufmgr.walker_busy[1]$_DFFE_PN0P_/Q
             to u_bufmgr.issue_cell[4]$_DFF_P_/D; 1 of 14676 endpoints miss, by 0.03854 ns in all
   bombarral_125 routed layout, first pass with u_refmux left to the placer
        fail min_period/func/slow_1p08V_125C: -0.03907 ns (at least 0), u_swcore/clk_core
   grade's setup round on sign-off's parasitics: setup -0.039 ns before
   grade's setup round on sign-off's parasitics: setup 0.068 ns after

Sign-off
--------

.. code-block:: text

   swcore_125, whole run (swcore_125_signoff_01)
   PASS  equiv        6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  coverage     3 of 3 items passed          lines 98.349 %, branches 97.626 %
   PASS  mutants      2 of 2 items passed          86.667 % of 30, 70 % of 20 in control
   PASS  drc          3 of 3 items passed, 2247 s
   PASS  faults       1 of 1 items passed          g125_release_step caught by the bench
   figures: ... power_mw=28.713 period_ns=8 setup_slack_ns=0.067213 hold_slack_ns=0.095427
   SIGNOFF PASS swcore_125: 29 passed; not applicable: frozen, rebuilt, levels, goals, record

.. code-block:: text

   bombarral_125, whole run (bombarral_125_signoff_01)
   PASS  slack        69 of 69 items passed
   PASS  clocks       27 of 27 items passed
   PASS  coverage     3 of 3 items passed          lines 98.411 %, branches 97.455 %
   PASS  mutants      2 of 2 items passed          90 % of 30, 95 % of 20 in control
   PASS  ir           2 of 2 items passed          VDD 0.456 %, VSS 0.404 %
   PASS  lvs          23 of 23 items passed, 3332 s
   PASS  levels       1 of 1 items passed          build/signoff/swcore_125/report.json says PASS
   PASS  faults       1 of 1 items passed          g125_release_step caught by the bench
   figures: ... power_mw=71.534 period_ns=8 setup_slack_ns=0.28469 hold_slack_ns=0.052873
   SIGNOFF PASS bombarral_125: 31 passed; not applicable: frozen, rebuilt, record

The first whole run of the partition failed only its record check, since ``runs/signoff.csv`` had no row for the
new configuration; the run above is the second, with ``--record``. Its layout files were rewritten once, to the
same content, while the first ran: a change of the grade's map file reran the partition's stages, which are
deterministic, and the setup round printed the same figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, 3 modes at 3 corners
     - PASS, setup +0.067 ns (partition, ``link_pending`` to ``u_xbar.row_q``), hold +0.053 ns (shift, fast)
   * - fill coupling, fill grounded
     - FAIL, func and bist setup -0.119 ns at ``u_bufmgr.g_queue[2].u_priority.taken[4]`` from
       ``u_filter.result_hit`` (+0.098 ns without the fill), 2 of 32,305 endpoints
   * - view match
     - PASS, within 0.02 ns at every partition pin
   * - utilization, keep-out
     - PASS, 52.53%; nothing in the keep-out
   * - IR sum, current density
     - PASS, 0.534% (VDD) summed; 0.307 of the limit (chip), 0.181 (partition)
   * - gates' test enables, enable timing
     - PASS, 345 and 216 gates on ``scan_en``; hold at the gates +0.440 ns (partition, fast)
   * - scan shift with capture, routed read latency
     - PASS, two chains and the capture cycle; 6 cycles
   * - four-state run, gate toggles
     - PASS
   * - board timing
     - PASS, 15 figures; RMII transmit valid 9.891 ns after ``clk_ref`` (at most 12), MISO 12.104 ns (at most 40)
   * - ``rst_n`` bound in shift, routed
     - +0.285 ns (recovery at ``u_port0.u_tx_mac.filled[3]``, slow corner); +2.774 ns in func into the SPI
       reset bypass

The fill's coupling costs the partition's long paths up to 0.22 ns, and the grade's partition kept only
+0.067 ns on them. The next run aims the partition's setup round 0.25 ns ahead.
