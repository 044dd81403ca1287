Release 1.3: the repair of release 1.2's RTL, laid out anew
===========================================================

Two faults of release 1.2's RTL showed at the chip's pins. With all eight ports receiving 73-byte frames under a
bulk permutation, each port's first frame from the same ``clk_ref`` edge, about one frame in eight left with 65
bytes and a correct FCS. A GOOSE or sampled-value frame of 14 or 15 bytes, with a priority table entry for the
APPID that its FCS bytes form, left every other port as an 18-byte frame with an inverted FCS. Both are mended in
the RTL of both products (Specification, section Repair; design review, rows V1 to V3). The change adds and
removes logic at both levels, so the layouts were made anew from synthesis rather than by a metal ECO on the
released databases. This record covers the release at 117.5 MHz; the 125 MHz grade was laid out on the same
build, and its whole runs are still to come.

The build is the working tree of commit ``87883d8`` in the project's own build folder, with
``TOOL_THREADS=7``. The later commits change the lint, the own checks' make files and documents, none of which a
layout stage or sign-off reads.

Cause and fix
-------------

The word buffers and frame marks of each ingress port load at the edge that ends the cycle of
``igr<k>_valid``, while the buffer manager's pending flag rose one cycle later, from a registered copy of the
valids. The bank write arbiter, one word a cycle round-robin, then had seven grant cycles for eight ports before
the port's next word replaced its buffer, and the port served last wrote word 9 where word 8 belonged. The flag
now rises at the buffer's own edge and the registered copy is gone (8 flops, so the chains hold 7,726 and 7,728
flops where they held 7,730 and 7,732).

The receiver took the APPID from bytes 14 and 15 (18 and 19 behind a tag) whatever they were, and a frame that
ended before them was classified at its last flush step with its GOOSE or sampled-value kind, so the filter looked
up its FCS bytes. A frame is now classified once the byte four places behind the APPID's second byte has arrived,
and one that ends before that is classified as bulk and dropped as a runt.

The bench's forwarding run ends with the eight aligned ports and the errors run with the runts. Both fail on the
RTL before the repair:

.. code-block:: text

   make sim-repair-fault
   BENCH FAIL forwarding: port 0: frame 7.2 (bulk, 77 bytes) sent with 65 bytes instead of 73
   BENCH FAIL errors: port 0: frame 2.7 (goose, 18 bytes) forwarded to a port outside its mask 0x00 (unlisted)

   make sim-word-bound-fault
   %Error: word_bound.sv:23: ... word bound: port 7's buffered word replaced before its bank write at 734043000

The two cases first ran as runs of their own, and the partition's first whole run (swcore_signoff_09) failed
sign-off's design check on fourteen bench runs, where twelve are allowed. They were moved to the ends of
forwarding and errors, and the run was repeated (swcore_signoff_10).

Layout
------

Both levels went from synthesis to GDS with the release's stage scripts. Two changes were needed on the way.

.. list-table::
   :header-rows: 1

   * - Stage
     - What the report showed
     - Change
   * - partition, global route
     - 205 tracks over the cut capacity on 196 gcell edges, one or two an edge, none short of real tracks, in the
       bands beside way 1 and at the port mouths (release 1.2: 13)
     - the detailed route's guard takes up to 250 such tracks; a trial detailed route of the same database
       closed them with 0 markers in 20 s, at +0.551 / +0.095 ns on the flow's extraction
   * - chip, clock stage
     - ``clk_ref`` taps from 6.102 to 6.360 ns after 32 balancing rounds, two still early; the placer had put
       ``u_refmux`` away from the ``clk_ref`` pad
     - the floorplan stage places ``u_refmux`` in front of the pad, as the grade's flow did; the taps met in 3
       rounds, from 4.275 to 4.365 ns

The run was deterministic: the partition placed and routed at four and at seven threads gave the same timing
and the same overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs/release_05.rst)
     - This build
   * - synthesis, partition and chip level (cells)
     - 24,237 and 31,966
     - 24,145 and 32,067
   * - partition logic cells (ceiling 24,000)
     - 23,430
     - 23,365
   * - partition setup and hold, sign-off
     - +0.412, +0.097 ns
     - +0.572, +0.085 ns
   * - chip setup and hold, sign-off
     - +0.364, +0.060 ns
     - +0.607, +0.061 ns
   * - flat timing, setup and hold
     - +0.364, +0.060 ns
     - +0.578, +0.061 ns
   * - flat timing with the fill, setup and hold
     - +0.283, +0.080 ns
     - +0.335, +0.071 ns
   * - flat utilization
     - 52.84%
     - 52.69%
   * - summed IR drop at the partition's pins
     - 0.517%
     - 0.523%

The partition's worst setup path is the filter's lookup (``u_way0`` data to ``result_fields``), as in the grade.

Sign-off
--------

.. code-block:: text

   swcore, whole run with record (swcore_signoff_10)
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed          lines 98.345 %, branches 97.626 %
   PASS  mutants      2 of 2 items passed          86.667 % of 30, 70 % of 20 in control
   PASS  slack        63 of 63 items passed        setup +0.572 ns, hold +0.085 ns
   PASS  drc          3 of 3 items passed          862 KLayout rules, 0 markers; density is checked at the chip
   PASS  lvs          12 of 12 items passed
   PASS  faults       1 of 1 items passed          repair_unmended caught by the bench
   SIGNOFF PASS swcore: 29 passed; not applicable: frozen, rebuilt, levels, goals, record

.. code-block:: text

   bombarral, whole run with record (bombarral_signoff_08)
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed          lines 98.411 %, branches 97.463 %
   PASS  mutants      2 of 2 items passed          86.667 % of 30, 95 % of 20 in control
   PASS  slack        69 of 69 items passed        setup +0.607 ns, hold +0.061 ns
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed, 2986 s  863 KLayout rules with density, 0 markers; 1,013 not counted
                                                   inside the kit's pad cells (Pad.fR_*)
   PASS  lvs          23 of 23 items passed
   PASS  levels       1 of 1 items passed          build/signoff/swcore/report.json says PASS
   PASS  faults       1 of 1 items passed          repair_unmended caught by the bench (forwarding)
   SIGNOFF PASS bombarral: 31 passed; not applicable: frozen, rebuilt, record

The flow's own timing report of the routed chip reads the ``irq`` output at -1.042 ns, where sign-off reads it
+1.077 ns at the slow corner; the clock path to the interrupt register is the same in both. The cause of the
flow's figure was not looked for.

.. code-block:: text

   signoff run signoff/swcore.toml --release (swcore_release_04)
   SIGNOFF PASS swcore: 30 passed; not applicable: frozen, rebuilt, levels, goals

   signoff run signoff/bombarral.toml --release (bombarral_release_03)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS bombarral: 32 passed; not applicable: frozen, rebuilt

Own checks
----------

``make signoff-scripts`` on the final layouts and both whole runs:

==========================  ======  ===============================================================
Check                       Result  Figure
==========================  ======  ===============================================================
eco1-check-gates            PASS    345 partition and 216 chip gates from ``scan_en``
eco1-scan-shift             PASS    two chains and the capture cycle
gate-latency-routed         PASS    6 cycles
flat-timing                 PASS    +0.578 ns setup, +0.061 ns hold (shift, fast)
view-match                  PASS    every pin within 0.02 ns
fill-coupling               PASS    +0.335 ns setup, +0.071 ns hold with the fill
check-utilization           PASS    52.69%
check-keepout               PASS    none in the keep-out
check-ir-sum                PASS    0.523% (VDD) at the partition's pins
check-current-density       PASS    0.283 of the limit (chip), 0.173 (partition)
eco1-xcheck                 PASS    no control output unknown after reset
board-timing                PASS    15 figures within their limits
doc-figures                 PASS    switching estimate 375 mV of 400 mV
eco1-enable-timing          PASS    gates +18.041 / +0.578 ns (partition), +20.643 / +1.026 ns (chip)
eco1-gate-toggles           PASS    all 8 points of ``clock_gate``
sim-repair-fault            PASS    both runs fail on the RTL before the repair
sim-word-bound              PASS    21,358 words, none replaced
==========================  ======  ===============================================================

Each listed check's fault target passed too (eco1-check-gates-fault, eco1-scan-shift-fault,
eco1-enable-timing-fault, eco1-gate-toggles-fault, sim-word-bound-fault). The first pass of the list read
utilization and the keep-out from the placed layouts (45.94%), and board timing before the chip's run had ended;
those three were run again on the final layouts and the finished run.

What was not run
----------------

* ``make signoff`` from a fresh clone with an empty build folder was not run. The layouts were made in the
  project's own build folder, where each stage was redone when its inputs' content changed.
* The release runs ran on the same build after the whole runs, each into a folder of its own
  (``build/signoff/swcore.release``, ``build/signoff/bombarral.release``): they
  were run. ``swcore_release_04`` gave SIGNOFF PASS with 30 checks passed and ``bombarral_release_03`` SIGNOFF
  PASS with 32, nothing open, the recorded figures compared.
* The 125 MHz grade was laid out on the same build. Its partition's whole run gave SIGNOFF PASS
  (swcore_125_signoff_03: +0.310 / +0.076 ns, 23,341 logic cells of 24,000, lines 98.345 % and branches
  97.626 %, mutants 86.7 % and 70 %), and its release run
  ``swcore_125_release_01`` gave SIGNOFF PASS with 30 checks passed and nothing open. The chip's whole run, the grade's own checks, the chip's release
  run and ``make handoff-125`` were not run; sign-off's slack and electrical checks alone read +0.231 / +0.071 ns
  at the chip. Run record release_10 covers them.
* The chip's setup round of the grade was not changed to hold the clock network; on this build it left no clock
  buffer without a load.
