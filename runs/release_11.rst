make signoff as one command from a fresh clone
==============================================

``make signoff`` builds both products from an empty build folder, signs off all four levels by their whole runs,
runs the project's own checks of both products and then the grade's placement, equivalence and early sign-off.
From a clean checkout of commit ``5918605`` it ended with exit 2 in that last part, ``make
signoff-release-checks``, with two of its five steps failed. This record gives the cause, the change (commit
``2845586``) and the same command run from a fresh clone of that commit.

The last step's two failures
----------------------------

.. code-block:: text

   make signoff, clean checkout of 5918605 (last part)
   swcore-125-check-floorplan-fault  FAIL  the grade's floorplan check failed, but not on the turned bank
   signoff-early-chip-125            FAIL  build/swcore_125/views holds the final layout's views; the trial views
                                           go only to a build without them
   ci: 3 passed, 2 failed

* ``swcore-125-check-floorplan-fault`` plants the turned bank in a copy of the grade's placed partition and asks
  the grade's floorplan check to fail on it. The check failed as it should (bank 1 R270 where R90 is asked, its
  pins facing the wrong way, not fixed, and two more), but the fault target then read a file
  ``check_floorplan.fail`` and a closing line that the grade's floorplan check has not written since it counts
  the scan flops' enables apart from the clock gates' (commit ``75f8290``, in which the target also left CI). It
  now reads the turned folder's ``check_floorplan.log`` and asks for the bank's orientation among its FAIL
  lines. On the turned folder of the project's build the old rule still fails and the new one passes; on the
  grade's partition with no bank turned (placed anew in a scratch folder), the floorplan check passes and the
  target's first branch, run by hand, reports "the grade's floorplan check passed a turned bank".
* ``signoff-early-chip-125`` always copied the grade partition's trial views (from its placed database) into
  ``build/swcore_125/views`` before it placed the chip, and that copy refuses to overwrite the final layout's
  views, which ``make signoff`` has made by then. It now takes the chip placement that the grade's layout made
  against the final views where they are there (``views.key``), and copies the trial views only in a build
  without them.

The same output also held these lines, which are not a failure:

.. code-block:: text

   FAIL  slack        66 of 69 items passed
         fail setup/func/slow_1p08V_125C: -0.16506 ns (at least 0), u_spi.bus_addr[0]$_DFFE_PN0P_/Q to
              u_regs.port_read[66]$_DFFE_PN0P_/D; 16 of 18379 endpoints miss, by 1.635 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.030168 ns (at least 0), ...; 6 of 27312 endpoints miss

They come from the grade chip's routed layout, before its last two stages: each level's layout runs sign-off's
parasitics and slack on the routed layout (``-D layout=routed --only parasitics,slack``), and the ECO on
sign-off's parasitics and the grade's setup round repair on exactly those figures. The fresh clone below gave
the same three misses to the picosecond; the whole run of the final layout (bombarral_125_signoff_05) passes
slack with 69 of 69 items. make now prints those lines marked ``before the last ECO``.

The run
-------

A fresh clone of ``2845586`` with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` with the
default thread counts (``THREADS=8``, ``TOOL_THREADS=8``). In its first 15 minutes the project's build folder
made its own layouts of the same commit beside it (``TOOL_THREADS=7``); after that the machine ran nothing else
but short checks in the project's build folder.

.. code-block:: text

   make signoff-release
     swcore, whole run with record (swcore_signoff_13)
     SIGNOFF PASS swcore: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
     bombarral, whole run with record (bombarral_signoff_10)
     SIGNOFF PASS bombarral: 31 passed; not applicable: frozen, rebuilt, record
     make signoff-scripts                      ci: 22 passed, 0 failed
   make signoff-grade125
     swcore_125, whole run with record (swcore_125_signoff_04)
     SIGNOFF PASS swcore_125: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
     bombarral_125, whole run with record (bombarral_125_signoff_05)
     SIGNOFF PASS bombarral_125: 31 passed; not applicable: frozen, rebuilt, record
     make signoff-scripts-125                  ci: 19 passed, 0 failed
   make signoff-release-checks
     swcore-125-place             PASS     1s
     swcore-125-check-floorplan-fault PASS     0s
     swcore-125-equivalence       PASS     6s
     signoff-early-swcore-125     PASS    54s
     signoff-early-chip-125       PASS    37s
     ci: 5 passed, 0 failed
   make signoff exit 0 after 16517 s (4 h 35 min)

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup, hold (ns)
     - DRC and LVS
     - Lines, branches, mutants (control)
   * - swcore
     - swcore_signoff_13
     - +0.572, +0.085
     - 0 markers, LVS clean
     - 98.3%, 97.6%, 86.7% (70%)
   * - bombarral
     - bombarral_signoff_10
     - +0.607, +0.061
     - 0 markers with density, LVS clean
     - 98.4%, 97.5%, 86.7% (95%)
   * - swcore_125
     - swcore_125_signoff_04
     - +0.310, +0.076
     - 0 markers, LVS clean
     - 98.3%, 97.6%, 86.7% (70%)
   * - bombarral_125
     - bombarral_125_signoff_05
     - +0.530, +0.064
     - 0 markers with density, LVS clean
     - 98.4%, 97.5%, 90% (95%)

Each whole run wrote its recorded figures to runs/signoff.csv (``--record``); the file came out of all four
runs byte for byte as committed, so every recorded figure equals that of release_09 and release_10 (swcore
setup +0.572 ns and bombarral +0.607 ns there too). The own checks' figures equal those in the README: flat
timing and the fill check with no negative slack at both products, view match within 0.02 ns, utilization
52.69% (grade 52.86%), summed IR drop 0.523% (grade 0.520%), current density 0.283 of the limit (grade 0.357),
board timing 15 figures within their limits, read latency 6 cycles.

The final DEF and netlist of all four levels in the clone (``TOOL_THREADS=8``) equal, line for line, those
that the project's build folder made from the same commit with ``TOOL_THREADS=7``.

What was not run
----------------

* The release runs (``--release``) and ``make handoff``/``make handoff-125`` were not repeated on this build;
  they ran on identical layouts in release_09 and release_10.
* CI was not timed here; its steps did not change.
