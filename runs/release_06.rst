Release 2.0: trial of the 125 MHz grade
=======================================

The 125 MHz grade runs ``clk_core`` at 8.0 ns in ``func`` and ``bist`` on release 1.2's die, pad map, keep-out
and supply pads. Before any routing both levels were synthesized at 8.0 ns, counted, placed and repaired
(levels ``swcore_125`` and ``bombarral_125``, working build of commit ``0d5ab2f``), to see whether the grade fits
the same 53% and the same cell ceilings (design review, row G3) and which paths it must mend.

Sources
-------

The grade's sources are release 1.2's (the frozen RTL with ECO 1's patch) with ``grade/g125_rtl.patch``: the
time base step is 0x80000 (8.0 ns exactly) in ``bombarral_pkg``, and the reference model's step and core period
follow it. ``make grade125-sim`` runs the locked bench at 8.0 ns, ``ptp`` first: all 12 runs pass, with throughput
100.0%, no priority frame lost and a read latency of 6 cycles. On the RTL with release 1.2's step the ``ptp`` run
fails, as it must (``make grade125-sim-release-step``)::

   BENCH FAIL ptp: port 4: frame 0.0 (ptp, 64 bytes) correction grew by 6578.72 ns, residence 6160.00 ns

Counts
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Grade, trial
     - Bound
   * - partition, logic cells at synthesis (sign-off's size check)
     - 23,430
     - 23,366
     - 24,000
   * - chip level, logic cells at synthesis
     - 30,734
     - 30,874
     - 75,000
   * - flat utilization, both levels placed (``check-utilization``)
     - 46.01%
     - 45.99%
     - 53%

Synthesis at 8.0 ns gives 64 fewer partition cells and 140 more at the chip level than release 1.2's synthesis of
the same RTL at 8.51 ns; the partition's ceiling keeps 634 cells in hand. Release 1.2's counts come from sign-off's
size check of ``swcore_eco1`` and ``bombarral_eco1``.

Endpoints that the grade must mend
----------------------------------

The endpoints under 0.71 ns of setup slack in release 1.2's whole runs (func, slow corner), grouped by cause,
with the same endpoints in the grade's final sign-off tables:

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints
     - Cause
     - Release 1.2 (ns)
     - Grade (ns)
   * - partition
     - 6 ``u_bufmgr.open_writer``, 3 ``u_bufmgr.writer``
     - buffer manager's writer choice from ``active``
     - +0.412
     - +0.220
   * - partition
     - 5 ``u_filter.result_fields``
     - the filter's lookup, way data out of the SRAMs
     - +0.681
     - +0.176
   * - partition
     - 4 ``u_filter.row_q``
     - the filter's row address from the ingress start of frame
     - +0.598
     - +0.500
   * - partition
     - 1 ``u_mbist.fail``
     - the memory test's compare
     - +0.587
     - +1.237
   * - chip
     - 3 ``u_rx_mac.borrow``, 7 ``window_high``, 3 ``window_low``
     - ``rx_mac``'s borrow arithmetic on the ingress time
     - +0.364
     - +0.488
   * - chip
     - 3 ``u_regs.latency_pair``
     - register reads of the ports' latency maxima into ``u_regs``
     - +0.603
     - +4.179
   * - chip
     - ``irq``
     - the interrupt output from the ``clk_core`` pad edge into 10 pF
     - +0.644
     - +0.562
   * - chip
     - 1 ``u_time.time_now``
     - a port's copy of the time base adder
     - +0.682
     - +0.515

None needed an RTL change. The filter's lookup is mended by the clock: the way SRAMs' clock now leads the
registers by 0.834 ns at the slow corner (the aim 0.85 ns, accepted 0.75 to 1.0 ns, against 0.65 ns in release
1.2), taken from the SRAM input paths, and the lookup keeps +0.176 ns. Hold out of the SRAMs at the fast corner
keeps +1.795 ns (bank 1's read data), and hold into them +0.189 ns (bank 3's address). The borrow arithmetic and
the ports' paths close by the repair of the release's own stages at the grade's period. The writes from
``u_spi.bus_addr`` into the ports' counters, which the release kept at +0.971 ns, read +0.007 ns on sign-off's
extraction of the first routed chip; the cause was not the period (see below).

Placement and repair
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup, hold (ns)
     - Chip setup, hold (ns)
   * - placement, ideal clocks
     - -0.643, -
     - +0.633 on views of the placed partition; +0.284 on its final views
   * - clock tree and repair
     - +0.147, +0.049
     - +1.198, +0.100 after the shift stage
   * - global route and repair
     - +0.143, +0.075 (34 tracks over on 34 edges)
     - +0.347, +0.083 (31 edges)

The partition's placement misses by 0.643 ns on the filter's lookup alone, with ideal clocks; the SRAM clock lead
of the tree stage takes it to +0.176 ns. No endpoint needed buffering at placement.

Decisions
---------

- The way SRAMs' clock lead is set to 0.85 ns, accepted from 0.75 to 1.0 ns (design review, row G1).
- The grade's global route left 34 tracks over the cut capacity, each a single track on its own edge in two bands
  beside the ingress ports, none short of real tracks, where release 1.2 left 13 and the detailed route stage
  accepts 20. The grade's stage accepts 40; the detailed route ended with 0 markers.
- No RTL change: every cause above closed by clock, placement or repair.

What was not run
----------------

The chip's trial was not taken past placement on the views of the placed partition, since two make runs met on
one stamp file; the chip was then laid out on the partition's final views (run release_07).
