Release 2.0: the 125 MHz grade with the partition's setup margin for the fill
==============================================================================

The first layout of the grade (run record release_07) passed sign-off at both levels but missed the fill coupling
check on two partition endpoints, whose setup the chip's metal fill, taken as grounded, cut from +0.098 ns to
-0.119 ns. The fill costs the partition's long paths up to 0.22 ns, and the partition's last setup round had aimed
0.05 ns ahead. From commit ``dba6b41`` that round aims 0.25 ns ahead. Both levels were laid out again from
synthesis in a separate clone of that commit, with a build folder of its own, and both whole runs and every own
check were run on them (``swcore_125_signoff_02``, ``bombarral_125_signoff_02``).

The change
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record release_07
     - This run
   * - partition's setup round on sign-off's parasitics, before and after
     - -0.039, +0.068 ns
     - -0.039, +0.175 ns (57 cells resized, 30 hold buffers)
   * - partition, sign-off setup and hold
     - +0.067, +0.095 ns
     - +0.176, +0.095 ns
   * - partition's worst setup path
     - ``link_pending`` to ``u_xbar.row_q``
     - the filter's lookup, ``u_way0`` data to ``result_fields``
   * - chip's setup round, before and after, nets routed again
     - +0.080, +0.080 ns, 0
     - -0.054, -0.005 ns, 2,047 (959 buffers, 446 cells resized)
   * - flat utilization
     - 52.53%
     - 52.57%
   * - fill coupling, worst slack with the fill
     - -0.119 ns (FAIL)
     - +0.011 ns (PASS)
   * - flat timing, setup and hold
     - +0.067, +0.053 ns
     - +0.083, +0.050 ns

The round could not take the filter's lookup past +0.176 ns, since that path starts at the SRAM's data output and
its lead is set by the clock stage; the fill costs that path little, as it runs between the ways and the filter's
registers. The chip's flow reads its setup round against 0.45 ns more uncertainty at the clock gates than
sign-off, so its figures are lower than sign-off's.

Sign-off
--------

.. code-block:: text

   swcore_125, whole run (swcore_125_signoff_02)
   PASS  slack        63 of 63 items passed
   PASS  coverage     3 of 3 items passed          lines 98.349 %, branches 97.626 %
   PASS  mutants      2 of 2 items passed          86.667 % of 30, 70 % of 20 in control
   PASS  drc          3 of 3 items passed, 2576 s
   PASS  faults       1 of 1 items passed          g125_release_step caught by the bench
   figures: ... power_mw=28.714 period_ns=8 setup_slack_ns=0.17588 hold_slack_ns=0.095474
   SIGNOFF PASS swcore_125: 29 passed; not applicable: frozen, rebuilt, levels, goals, record

.. code-block:: text

   bombarral_125, whole run (bombarral_125_signoff_02)
   PASS  slack        69 of 69 items passed
   PASS  clocks       27 of 27 items passed
   PASS  coverage     3 of 3 items passed          lines 98.411 %, branches 97.455 %
   PASS  mutants      2 of 2 items passed          90 % of 30, 95 % of 20 in control
   PASS  lvs          23 of 23 items passed, 3442 s
   PASS  drc          3 of 3 items passed, 6042 s
   PASS  levels       1 of 1 items passed
   PASS  faults       1 of 1 items passed, 445 s
   figures: ... synth_cells=31741 power_mw=71.61 period_ns=8 setup_slack_ns=0.083361 hold_slack_ns=0.050303
   SIGNOFF PASS bombarral_125: 31 passed; not applicable: frozen, rebuilt, record

The chip's worst setup path is ``u_port7.u_tx_mac.egress_time[0]`` to ``carry``, +0.083 ns, and its worst hold
+0.050 ns in shift at the fast corner, into ``u_port6``'s receive FIFO synchronizer. The chip's whole run was
started again once the partition's had ended: a first start beside it failed its levels check at once, the
partition's run folder being empty then.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - fill coupling, fill grounded
     - PASS, worst setup with the fill +0.011 ns (func and bist, slow corner), hold +0.070 ns
   * - flat timing, 3 modes at 3 corners
     - PASS, setup +0.083 ns (``u_port7.u_tx_mac.egress_time[0]`` to ``carry``), hold +0.050 ns (shift, fast)
   * - view match
     - PASS, within 0.02 ns at every partition pin
   * - utilization, keep-out
     - PASS, 52.57%; nothing in the keep-out
   * - gates' test enables and the fault case, enable timing and its fault case
     - PASS, 345 and 216 gates on ``scan_en``; hold at the gates +0.440 ns (partition, fast)
   * - scan shift with capture and its fault case
     - PASS, chains of 7,730 and 7,732 flops and the capture cycle
   * - routed read latency, four-state run
     - PASS, 6 cycles; no control output unknown after reset
   * - gate toggles and the fault case
     - PASS, every port bit of ``clock_gate`` rises and falls; fails without the workload run
   * - IR sum, current density
     - PASS, 0.534% (VDD) summed at the partition's pins; 0.308 of the limit (chip), 0.181 (partition)
   * - board timing
     - PASS, 15 figures; RMII transmit valid 9.796 ns after ``clk_ref`` (at most 12), MISO 12.706 ns (at most 40)
   * - document figures (``make grade125-doc-figures``)
     - FAIL: the clock insertion script stops on two clock buffers whose outputs drive nothing,
       ``clk_core_west_repeater_12`` and ``clkbuf_leaf_1_clk_core_leaf_40``

The chip's setup round repaired with the default moves, which for a miss of a few percent also change the clock
tree. It moved the loads of a ``clk_core`` trunk repeater and of one leaf buffer to their neighbours and left both
buffers in place without a load. Sign-off's clock checks pass (27 of 27), and the chip's timing is that of the
rebuilt tree, but the two buffers serve nothing, and the insertion report, which needs parasitics on every clock
driver, stops on them. The fix, not run yet, is to hold the clock network with ``set_dont_touch`` during that
round; the insertion delays in the integration notes come from the first layout (run record release_07).

Build files
-----------

Every file that release 1.1's build and ECO 1 read is unchanged against the build commit of release 1.2::

   $ git diff --stat 2994534 dba6b41 -- rtl tb model eco flow/swcore flow/bombarral flow/common flow/eco \
       constraints/*.sdc scripts tools views designs/{bombarral,swcore,bombarral_eco1,swcore_eco1}.json \
       signoff/{swcore,bombarral,swcore_eco1,bombarral_eco1}.toml signoff/{swcore,bombarral}.limits.toml \
       Makefile mk/{swcore,bombarral,eco1,swcore_eco1,bombarral_eco1,eco1_checks,eco1_sim,sim,checks}.mk \
       mk/{flat_timing,view_match,fill_coupling,power_checks,board_timing,doc,scan_sim,model,size}.mk
    mk/eco1.mk                       | 26 ++++++++++++++++
    scripts/eco_net_report.tcl       | 67 ++++++++++++++++++++++++++++++++++++++++
    scripts/grade125_design_files.py | 64 ++++++++++++++++++++++++++++++++++++++
    3 files changed, 157 insertions(+)

The first two are the ECO net report of commit ``dbaa178``, added after the build commit, which no build reads;
the third is the grade's own generator of its design files, new in this release. ``mk/handoff.mk`` and ``mk/signoff.mk`` changed too: the hand-off takes its chip constraints and read
latency from variables, whose defaults are release 1.2's, and ``make signoff`` runs both products.
