Release 2.0 on the repaired RTL: the grade's chip signed off, and both products rebuilt from a fresh clone
=========================================================================================================

Release 1.3's repair is in the 125 MHz grade too, whose sources are the release's RTL with the grade's time base
step. Both grade levels were laid out on the repaired RTL with release 1.3's build (run record release_09),
and the partition was signed off there (swcore_125_signoff_03, swcore_125_release_01). This record covers the
grade's chip: its whole runs, one change to its last ECO that the project's fill check called for, its release
run, the grade's own checks and ``make handoff-125``. It also records a fresh clone that rebuilt the layouts of
both products and signed off release 1.3 again.

The build is the project's build folder of release_09 (``TOOL_THREADS=7``), in which the grade chip's last two
stages (the ECO on sign-off's parasitics and the grade's setup round) and its GDS, seal ring and fill were made
again at commit ``85b8040``. No other stage of either product was redone: no other stage input changed.

First whole run and the fill
----------------------------

.. code-block:: text

   bombarral_125, whole run with record (bombarral_125_signoff_03), layout before the change below
   PASS  slack        69 of 69 items passed        setup +0.231 ns, hold +0.071 ns
   PASS  drc          3 of 3 items passed, 3056 s  863 KLayout rules with density, 0 markers
   SIGNOFF PASS bombarral_125: 31 passed; not applicable: frozen, rebuilt, record

The grade's own checks on that layout passed but for the fill:

.. code-block:: text

   make grade125-fill-coupling
   FAIL func slow_1p08V_125C setup: -0.1154 ns with fill at u_port3.u_tx_mac.latency_max[1]$_DFFE_PN0P_/D
        from u_port3.u_tx_mac.latency_max[2]$_DFFE_PN0P_/Q (0.2422 ns there without), 3 of 32289 endpoints negative
   largest setup loss: 357.6 ps (func slow_1p08V_125C, u_port3.u_tx_mac.latency_max[1]$_DFFE_PN0P_/D)

The path runs from port 3's latency maximum in the south-east of the ring to a two-input NOR in the north ring
and back, about 2.9 mm of wire on a scan flop of size 1, an inverter of size 1 and the NOR. The NOR merges the
broadcast latency clear from the registers block into port 3's compare. The chip placement's fence rule gives a
cell between units to the units that its pins reach, and it runs in rounds: in the first round the NOR's
compare input came from a cell that no unit owned yet, while its clear input, a wide net, counted by its driver
in the control unit, so the NOR joined the control fence before its port 3 side was known. Among the 25 largest fill losses on the
chip the others were 0.27 to 0.37 ns, and each left 0.73 ns of slack or more with the fill.

The chip's last ECO of the grade, a setup round on sign-off's parasitics, aimed 0.1 ns ahead by sizing and then
buffered only to meet. Since the fill costs the ring's long nets up to 0.37 ns at the slow corner, the round now
aims 0.4 ns ahead in both steps (``flow/bombarral_125/setup_eco.tcl``, commit ``85b8040``); 16 endpoints of the
chip lay under 0.4 ns. The placement rule is unchanged: it is a release stage script, and release 1.3's chip
passes the fill check with it (+0.335 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bombarral_125_signoff_03)
     - After (bombarral_125_signoff_04)
   * - setup round, flow's timing on sign-off's parasitics, before and after
     - -0.059, +0.023 ns
     - -0.059, +0.217 ns
   * - nets rerouted by the round
     - 2,779
     - 3,856
   * - sign-off setup and hold
     - +0.231, +0.071 ns
     - +0.530, +0.064 ns
   * - with the fill, setup and hold (``make grade125-fill-coupling``)
     - -0.115 ns (FAIL), +0.083 ns
     - +0.331, +0.083 ns
   * - cell area (sign-off)
     - 957,613 um2
     - 961,157 um2
   * - utilization (``make grade125-check-utilization``)
     - 52.79%
     - 52.86%

The release run that was started on the first layout was stopped when the fill check failed; it gave no verdict.

Sign-off
--------

.. code-block:: text

   bombarral_125, whole run with record (bombarral_125_signoff_04)
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed          lines 98.411 %, branches 97.463 %
   PASS  mutants      2 of 2 items passed          90 % of 30, 95 % of 20 in control
   PASS  slack        69 of 69 items passed        setup +0.530 ns (func, bist), +1.155 ns (shift), hold +0.064 ns
   PASS  ir           2 of 2 items passed          0.467 %
   PASS  drc          3 of 3 items passed, 2808 s  863 KLayout rules with density, 0 markers; 1,013 not counted
                                                   inside the kit's pad cells (Pad.fR_*)
   PASS  lvs          23 of 23 items passed
   PASS  levels       1 of 1 items passed          build/signoff/swcore_125/report.json says PASS
   PASS  faults       1 of 1 items passed          the release's time base step fails the workload run
   SIGNOFF PASS bombarral_125: 31 passed; not applicable: frozen, rebuilt, record

The release run then ran on the same layout, into a folder of its own:

.. code-block:: text

   signoff run signoff/bombarral_125.toml --release (bombarral_125_release_01)
   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS bombarral_125: 32 passed; not applicable: frozen, rebuilt

With the partition's ``swcore_125_release_01`` (run record release_09), both grade levels pass their release
runs with nothing open.

Own checks
----------

``make signoff-scripts-125`` on the final layouts and both whole runs (swcore_125_signoff_03,
bombarral_125_signoff_04):

==============================  ======  ===============================================================
Check                           Result  Figure
==============================  ======  ===============================================================
grade125-check-gates            PASS    345 partition and 216 chip gates from ``scan_en``
grade125-scan-shift             PASS    chains of 7,726 and 7,728 flops and the capture cycle
grade125-gate-latency-routed    PASS    6 cycles
grade125-flat-timing            PASS    +0.323 ns setup (func, slow), +0.069 ns hold (fast)
grade125-view-match             PASS    every pin within 0.02 ns
grade125-fill-coupling          PASS    +0.331 ns setup, +0.083 ns hold with the fill
grade125-check-utilization      PASS    52.86%
grade125-check-keepout          PASS    none in the keep-out
grade125-check-ir-sum           PASS    0.520% (VDD) at the partition's pins
grade125-check-current-density  PASS    0.357 of the limit (chip), 0.201 (partition)
grade125-xcheck                 PASS    no control output unknown after reset
grade125-board-timing           PASS    15 figures within their limits
grade125-doc-figures            PASS    switching estimate 375 mV of 400 mV; insertion delays
grade125-enable-timing          PASS    gates +18.721 / +0.394 ns (partition), +18.630 / +1.063 ns (chip)
grade125-gate-toggles           PASS    all 8 points of ``clock_gate``
==============================  ======  ===============================================================

Each listed check's fault target passed too (grade125-check-gates-fault, grade125-scan-shift-fault,
grade125-enable-timing-fault, grade125-gate-toggles-fault). The four-state run and the toggles read the grade's
RTL and bench, not its layouts; make found their bench builds up to date from release_09's build. The board timing table:

.. code-block:: text

   RMII transmit valid after clk_ref, 10 pF     <= 12       9.822
   RMII transmit held after clk_ref, 10 pF      >= 2        3.258
   RMII receive set-up to clk_ref               <= 4        1.736
   RMII receive hold after clk_ref              <= 2        0.421
   MISO valid after falling SCK, 10 pF          <= 40       11.593
   MOSI set-up to rising SCK                    <= 10       -0.931
   MOSI hold after rising SCK                   <= 10       3.537
   select set-up to rising SCK                  <= 10       -0.542
   select hold after rising SCK                 <= 10       2.384
   scan_in set-up to clk_core, shift            <= 30       3.573
   scan_in hold after clk_core, shift           <= 0        -0.463
   scan_en set-up to clk_core, shift            <= 30       14.305
   scan_en hold after clk_core, shift           <= 0        -0.779
   scan_out valid after clk_core, shift, 10 pF  <= 30       11.836
   scan_out held after clk_core, shift, 10 pF   >= 0        3.661

``make handoff-125`` then built 26 files into ``build/handoff_125``. The picture (``runs/release_10.png``) is
``flow/bombarral/picture.tcl`` on the grade chip's final DEF with the grade partition's LEF.

A fresh clone
-------------

A fresh clone of ``8b1215f`` with an empty build folder (``TOOL_THREADS=7``) built both products' layouts with
``make swcore-gds swcore-views bombarral-gds`` and ``make swcore-125-gds swcore-125-views bombarral-125-gds``;
after it was brought to ``85b8040``, ``make bombarral-125-gds`` made the grade chip's last stages again. Every
final DEF and netlist of the four levels equals the project build folder's, line for line once the DEF's header
is set aside; the GDS files differ in their time stamps.

In the same clone, ``make signoff-release`` (no ``--record``, so sign-off compares the figures with
runs/signoff.csv) found the layouts up to date and started the partition's whole run, which failed
(swcore_signoff_11):

.. code-block:: text

   FAIL  design       2 of 4 items passed
         fail files: 15 named files do not exist: build/src/rtl/common/bombarral_pkg.sv, ...
   SIGNOFF FAIL swcore (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, rtl,
                macros, power, ir, faults, record

The design files name the patched copy of the sources in ``build/src``, which the bench targets make, but the
layouts read ``rtl/`` and the whole-run targets did not depend on the copy; the project's build folder had it
from earlier bench runs. The whole-run targets of both products now depend on their copy (commit ``8004892``),
and the clone, brought to that commit, ran ``make signoff-release`` again:

.. code-block:: text

   swcore, whole run, record compared (swcore_signoff_12)
   PASS  slack        63 of 63 items passed        setup +0.572 ns, hold +0.085 ns
   PASS  record       17 of 17 items passed
   SIGNOFF PASS swcore: 30 passed; not applicable: frozen, rebuilt, levels, goals

   bombarral, whole run, record compared (bombarral_signoff_09)
   PASS  slack        69 of 69 items passed        setup +0.607 ns, hold +0.061 ns
   PASS  drc          3 of 3 items passed, 3210 s
   PASS  record       19 of 19 items passed
   SIGNOFF PASS bombarral: 32 passed; not applicable: frozen, rebuilt

Every figure of both runs' reports (94 and 110) equals that of swcore_signoff_10 and bombarral_signoff_08 but
the bench's wall-clock time (coverage 98.345 % and
97.626 % at the partition, 98.411 % and 97.463 % at the chip; mutants 86.7 % and 70 %, 86.7 % and 95 %). The
own checks that followed in the same command were stopped for time after the first
five had passed (eco1-check-gates and its fault, eco1-scan-shift and its fault, gate-latency-routed); the rest
ran on the identical layouts in the project's build folder (run record release_09).

What was not run
----------------

* ``make signoff`` as one command from a fresh clone was not run. In the fresh clone, release 1.3's whole runs
  passed (``make signoff-release``, stopped in its own checks); the grade's whole runs and own checks were not
  repeated there.
* The chip placement's fence rule was not changed (design review, row V4); the grade's chip passes the fill check
  by its setup round's margin.
* The grade's configurations ``signoff/swcore_125.toml`` and ``signoff/bombarral_125.toml`` had their comments and
  one allowance's reason brought up to date after these runs; no key or value changed, and no run was repeated
  for it.
