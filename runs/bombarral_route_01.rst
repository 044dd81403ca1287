Chip global route 1: port budgets from the pads, antenna repair
==============================================================

The chip was placed again from the floorplan of run ``bombarral_cts_01`` and taken through scan, the clock trees
and global routing with constraints whose port delays count from each clock's edge at its pad, as the board sees
it. Placement and scan read the partition's placed views, and the clock and route stages the views written from
its clock tree database (1.494 ns of insertion delay at the slow corner), as in that run. Timing is read in the
func mode with propagated clocks at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners.

Port budgets from the pads
--------------------------

The RMII inputs are set up 4 ns before and held 2 ns after the ``clk_ref`` edge at the pad, and the outputs are
valid within 12 ns of it into 10 pF and held 2 ns (an output ``-min`` delay of -2.0 ns). Counted from the mean
arrival at the registers, as in the previous run, hold repair put about 5 ns of delay cells on each transmit
output. The constraints now time every pad port with a plain ``-clock`` on the clock defined at its pad, and the
flow propagates the clocks once the trees are built, so that the tree's insertion delay lies on every port path.
Hold repair then delays the receive inputs instead, where the trunk's insertion delay takes hold margin, and the
transmit outputs carry none.

.. list-table::
   :header-rows: 1

   * - Corner, run
     - ``clk_ref`` insertion (ns)
     - Receive setup (ns)
     - Receive hold (ns)
     - Transmit setup (ns)
     - Transmit hold (ns)
   * - slow, ``bombarral_cts_01``
     - 3.534
     - +4.821
     - -1.657
     - -2.400
     - +9.758
   * - slow, this run
     - 3.528
     - +1.821
     - +1.496
     - +1.350
     - +6.223
   * - fast, ``bombarral_cts_01``
     - 1.515
     - +4.067
     - +0.406
     - +5.481
     - +2.747
   * - fast, this run
     - 1.512
     - +2.788
     - +1.767
     - +7.122
     - +1.264

The slacks are those of the repaired route, measured from the ``clk_ref`` pad, and the insertion delay is the
mean ``clk_ref`` arrival at the RMII registers. The budgets are met with the trunk at both corners. At the slow
corner a transmit output spends 3.5 ns in the trunk and 4.6 ns in its pad into 10 pF, and keeps 1.35 ns of its
12 ns; a longer trunk or a slower pad comes off that margin one for one.

Timed from its pad, ``irq`` (an output timed from the ``clk_core`` edge with no delay) missed the core period by
0.497 ns: the chip's registers are clocked 3.6 ns after the pad, to match the partition's registers, and the pad
takes 4.6 ns into 10 pF. The interrupt register now hangs on a tap of its own off the trunk repeater nearest it,
ahead of the balanced taps, and is clocked at 0.685 ns (slow) and 0.285 ns (fast). The sign-off configuration
lists it as a register clocked apart. The SPI ports, on a 100 ns period, are met with wide margins.

Clock trees
-----------

The clock tree report of the repaired route, on placement estimates:

.. code-block:: text

   clock    corner sinks                   count insertion  earliest    latest    skew
   clk_core slow   registers                7662     3.516     3.223     3.722   0.499
   clk_ref  slow   registers                 939     3.816     3.751     3.910   0.159
   clk_core slow   interrupt register          1     0.685
   clk_core fast   registers                7662     1.550     1.379     1.649   0.270
   clk_ref  fast   registers                 939     1.685     1.639     1.779   0.140
   clk_core fast   interrupt register          1     0.285
   ok    chip registers 1.423 ns after the partition's clock pin at the slow corner, against its view's insertion delay of 1.494 ns
   ok    clk_ref port means within 0.079 ns of each other at the slow corner
   ok    clk_ref port means within 0.101 ns of each other at the fast corner

The clock stage ends at +0.159 ns setup and +0.034 ns hold.

Antennas
--------

The partition's abstract carries no antenna values, so nets that cross its edge are not seen by the antenna
check. Before the second route a diode (``sg13g2_antennanp``) is placed beside each of the partition's signal
inputs and beside each gate that its outputs drive, 1,613 in all. After the second route, antenna repair runs at
a ratio margin of 30%.

.. list-table::
   :header-rows: 1

   * - Point of the route stage
     - Nets over the antenna rules
   * - previous run, repaired route, no repair
     - 115
   * - first route
     - 149
   * - after the partition's diodes, the second route and repair (5 diodes)
     - 0

The check reads the global routes; the detailed routes, which come out longer, are checked again once they exist.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          277138         71601           25.84%             0 /  5 / 55
   Metal3          500346        112782           22.54%             5 /  0 / 28
   Metal4          674994        134523           19.93%             0 /  2 / 15
   Metal5          830535        112434           13.54%             1 /  0 /  7
   Total          2283013        431340           18.89%             6 /  7 / 105

.. list-table::
   :header-rows: 1

   * - Figure
     - Trees
     - First route
     - Repaired route
   * - setup, worst (ns)
     - +0.159
     - +0.098
     - +0.327
   * - hold, worst (ns)
     - +0.034
     - -0.066
     - +0.006
   * - hold, total (ns)
     - 0.000
     - -1.085
     - 0.000

Repair on the routes' parasitics buffered 477 nets for slew and added 1,936 hold buffers, most of them at the
partition's ingress inputs as before. Overflow rose from 53 to 105 edges with the diodes and the added buffers.
One partition input (``igr6_tag[1]``) exceeds its view's 1.0 ns slew limit by 0.09 ns.

Crossings
---------

The sign-off configuration now lists the lockup latch, the scan insertion and every crossing and asynchronous
input. The crossing check reads the final layout, which does not exist yet, and the configuration gives no LEF of
the pad and bond pad cells, without which the layout cannot be read. A scratch copy of the configuration with
those LEFs, run on the scan stage's DEF, found 6,141 crossings in the func mode, none unlisted, and passed 18 of
its 19 items. The reset entry fails: the check traces ``rst_n`` into 3,739 registers that the reset synchronizers
release (the first named are ``u_port0.u_rx_mac`` registers behind the switching reset, and ``u_port0.u_time``
registers) as if each were a synchronizer's first stage.

Open
----

- The reset entry of the crossing check fails as above, and the whole run needs the pad and bond pad LEFs.
- Scan shift, timed from the ``clk_core`` pad on the repaired route, misses hold at the slow corner at 4,215 scan
  enable pins (up to 4.94 ns, 2.26 ns at the fast corner), at the 48 RMII inputs (up to 3.43 ns), at the FIFO
  pointers, flags and words from core flops into flops clocked through ``u_refmux`` (up to 2.52 ns), at the SPI
  request and data (up to 1.12 ns) and at the removal of the switching reset (1.42 ns). The flow repairs only
  the func mode.
- The reset entry was also run with ``test_mode`` held low at its pad's core pin, and fails alike, so the
  synchronizers' test bypass is not the cause.
- ``make bombarral-cts`` still stops until the partition's views are written after its own tree.
- One partition input exceeds its slew limit by 0.09 ns, and the output pads exceed their Liberty limits under the
  board's 10 pF, as the sign-off configuration lists.
