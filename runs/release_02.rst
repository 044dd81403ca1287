Clean rebuild 2: every check passes, flat hold at the partition's inputs under the fill margin
=============================================================================================

The second clean rebuild was made from a fresh clone of commit ``f948e00``, which holds the narrowed hold repair
of the chip's last ECO (runs/release_01.rst), with an empty build folder:
``make signoff THREADS=8 TOOL_THREADS=7 SIGNOFF_FLAGS=--record``. It rebuilt both levels in 72 minutes. Both
whole runs give SIGNOFF PASS (runs ``swcore_signoff_05`` and ``bombarral_signoff_04``), and all ten own checks
pass.

.. code-block:: text

   SIGNOFF PASS swcore: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.41168 hold_slack_ns=0.09739 timed_endpoints=59458 exceptions=5
   SIGNOFF PASS bombarral: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=9.5153e+05 power_mw=70.011 setup_slack_ns=0.31054 hold_slack_ns=0.051506

   scan-shift PASS, gate-latency-routed PASS, flat-timing PASS, check-utilization PASS (52.71%),
   check-keepout PASS, check-ir-sum PASS, check-current-density PASS, xcheck PASS, board-timing PASS,
   doc-figures PASS

The partition came out as in the first rebuild, with the same counts, slack and figures, and the chip as well up
to its routed database. The last ECO gave hold cells only to the four shift-mode paths, and sign-off reads the
chip's worst hold end at 0.0515 ns, the partition input ``u_swcore/igr4_data[45]`` at the fast corner.

Flat hold at the partition's inputs
-----------------------------------

Flat timing of both netlists and both levels' parasitics passes, but reads that same path at 0.0046 ns, 0.047 ns
less than sign-off reads it through the partition's timing views. The first rebuild shows the same offset on the
partition's inputs (flat 0.160 ns against 0.206 ns, from its flat timing summary), which its 0.15 ns of extra
hold uncertainty there had hidden:

.. code-block:: text

   func   fast_1p32V_m40C  hold        0.0046  u_port4.u_rx_mac.g_lane[5].lane_byte[5]$_DFF_P_/Q -> u_swcore/u_xbar.g_buffer[4].word[45]$_DFF_P_/D
   func   fast_1p32V_m40C  in   min     0.1597 hold              0.2062 hold             -0.0465    (clean rebuild 1)

So the margin of 0.05 ns that the last ECO keeps for the metal fill's coupling held in sign-off's timing but not
in flat timing. The ECO stage alone was run again on this routed layout with 0.05 ns more hold uncertainty at the
partition's clock pin: 91 hold cells, 885 um2 of cells, sign-off hold +0.081 ns, setup +0.309 ns, and flat hold
+0.045 ns with the views still 0.054 ns optimistic. The flow now gives that pin 0.07 ns more (commit ``ee568ea``),
and the release was rebuilt from it (runs/release_03.rst).

What was not run
----------------

The release runs of this build were stopped when the flat hold was found (the partition's after about 15
minutes), and neither its hand-off package nor its fill coupling estimate was made.
