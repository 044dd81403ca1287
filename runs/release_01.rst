Clean rebuild 1: SIGNOFF PASS at both levels, the core over 53% after the last ECO
==================================================================================

The first clean rebuild was made from a fresh clone of commit ``45ef9dd`` with an empty build folder:
``make signoff THREADS=8 TOOL_THREADS=7 SIGNOFF_FLAGS=--record``. It rebuilt both levels to GDS, ECOs
included, in 90 minutes, ran the whole sign-off of the partition (run ``swcore_signoff_04``, beside the chip's
layout) and of the chip (run ``bombarral_signoff_03``), and then the project's own checks. Both whole runs give
SIGNOFF PASS, and nine of the ten own checks pass. The utilization check fails on the final layout.

.. code-block:: text

   SIGNOFF PASS swcore: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.41168 hold_slack_ns=0.09739 timed_endpoints=59458 exceptions=5
   SIGNOFF PASS bombarral: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... setup_slack_ns=0.26306 hold_slack_ns=0.088619 timed_endpoints=76960 exceptions=15

   scan-shift                   PASS     5s
   gate-latency-routed          PASS     9s
   flat-timing                  PASS   141s
   check-utilization            FAIL     4s
       utilization 53.13%, target at most 53.0%
   check-keepout                PASS     8s
   check-ir-sum                 PASS     1s
   check-current-density        PASS    35s
   xcheck                       PASS     0s
   board-timing                 PASS    41s
   doc-figures                  PASS     6s

The select's bound (98.5 ns from the SCK edge, with no hold check) passes the ``constrained`` check, 26 of 26
items, and the crossing check, 18 of 18, so signoff/pending holds no row. The partition's release run on this
build (``signoff run signoff/swcore.toml --release``, run ``swcore_release_01``) gives SIGNOFF PASS in 16
minutes; as the command does at a release of over 10,000 cells, it leaves out the kit's extra DRC rules.

Cause
-----

The chip's last ECO repairs hold on sign-off's parasitics with a margin of 0.05 ns, which covers the metal fill's
coupling (design review, finding N). It gave the partition's clock pin 0.15 ns more hold uncertainty, from an
earlier build in which the flow clocked that pin later than sign-off did. On this build the flow and sign-off
read the same hold slack at the partition's worst input (0.0069 ns in both), so that uncertainty only padded
474 partition inputs to 0.2 ns, and sign-off read them at 0.206 ns and more after the ECO. The repair also padded
every end that met hold narrowly, a default of the tool that the fill margin already covers. The ECO added
2,127 hold cells and 19,563 um2 of cells, which took the flat utilization from 52.71% on the routed layout to
53.13%. The outline is frozen at 2.88 mm and cannot grow.

Fix
---

Each change was tried on this build's routed layout, with the ECO stage alone, and judged by sign-off's timing
of its result and by the utilization check.

.. list-table::
   :header-rows: 1

   * - ECO variant
     - Hold cells
     - Chip cell area (um2)
     - Utilization
     - Sign-off setup, hold (ns)
   * - this run: 0.15 ns more at the partition's pin, padding on
     - 2,127
     - 970,987
     - 53.13%
     - +0.263, +0.089
   * - delay cells only
     - 1,498
     - 974,694
     - 53.21%
     - not run
   * - ``sg13g2_dlygate4sd3`` only
     - 1,385
     - 975,365
     - 53.22%
     - not run
   * - no extra uncertainty at the partition's pin, padding on
     - 1,907
     - 965,644
     - 53.01%
     - not run
   * - no extra uncertainty, hold cells only under the margin
     - 0 (4 shift-mode delay cells)
     - 951,533
     - 52.71%
     - +0.311, +0.052

The last variant went into the flow (commit ``7fe449e``). Its worst hold end, at the fast corner, is the
partition input ``u_swcore/igr4_data[45]`` at 0.0515 ns, above the fill margin of 0.05 ns. Sign-off's other
checks of that variant were left to the second clean rebuild (runs/release_02.rst).

What was not run
----------------

The chip's release run on this build was stopped once the fix was made, and the hand-off package and the fill
coupling estimate were not made from it. The command's ``record`` check compared nothing in the whole runs,
since ``--record`` wrote their figures.

Continuous integration at commit ``45ef9dd`` (``.ci/run`` from a fresh clone with an empty home folder, eight
threads, beside the chip's whole run) passed its 16 steps in 1,404 s:

.. code-block:: text

   signoff-function-chip        PASS   157s
   signoff-function-swcore      PASS   165s
   signoff-coverage             PASS   186s
   signoff-mutants              PASS   507s
   sim-bist-faults-mutants      PASS   121s
   ...
   signoff-early-chip           PASS    25s
   ci: 16 passed, 0 failed
