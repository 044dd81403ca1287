Chip clock tree 1: scan chains, designed trunks, global route
=============================================================

The chip placed as in run 3 was taken through scan insertion, the clock trees and global routing, each a make
stage from the one before (``make bombarral-scan``, ``bombarral-cts``, ``bombarral-route``). Timing is read in the
func mode with propagated clocks at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners in one session, on
placement estimates up to the trees and on the global routes' parasitics after routing.

The partition's views that its flow keeps are still those of its placed design. Their clock pin carries the load
of all 6,739 of its registers (11.24 pF) and no clock tree path, and driven from the chip's trunk that pin was
clocked 7.9 ns after the edge. The clock and route stages of this run therefore read views written by the same
commands from the partition's clock tree database, which give 1.494 ns of insertion delay at the slow corner and
0.022 pF at the pin. The clock stage now stops on a view without insertion delay, so ``make bombarral-cts`` waits
for the partition's views to be written after its tree.

Placement
---------

With scan flops (63.5 um2 against 49.0 um2) the fence of port 3, which ended at the partition's span, would have
been 90% full, and it could not be legalized. The free north-west and south-east corners of the ring were given
to the fences of ports 1 and 3, whose pads reach past the partition there. Port 3's fence is now 41% full when
placed and 50% with scan, and placement ends at +0.484 ns (run 3: +0.377 ns) with no failing endpoint. Early
sign-off of the placed DEF is unchanged, PARTIAL with the two open rows of the select's crossing check.

Scan
----

The flops were swapped in place for their scan twins and stitched by location into two chains through the
partition, as the Scan section of the chip floorplan describes. The scan check (``make bombarral-scan-check``) traces both chains
from pad to pad through the partition's own chains, traced in its placed database.

.. code-block:: text

   chain 0: 4361 chip flops and 3369 in the partition, 7730 in all
   chain 1: 4362 chip flops and 3370 in the partition, 7732 in all
   ok    chain lengths 7730 and 7732 within 2% (0.03%)
   ok    each of the 8723 scan flops is on one chain (0 off, 0 twice)
   ok    scan_en buffer tree of 11 levels, at most 8 loads a net
   PASS  scan chains of the chip

The check also holds each chain to the partition, to crossings only through the lockup latch or the MISO
register, to no synchronizer first stage at a chain's or segment's end, and to each first stage being followed by
its own second stage. On a copy in which one first stage was moved to the end of chain 0's segment
(``make bombarral-scan-check-fault``) it failed three items, the crossing among them, since that first stage is a
``clk_ref`` flop.

Two faults were met on the way. The constraints had been read before the swap, and their exceptions went with the
old flops: the select's false path into ``u_reset.u_select_sync`` was lost and that path read -83.8 ns. They are
now read after the swap. Repair of the whole design then strung a second chain of repeaters on the long ``rst_n``
wires, and the test-mode bypass of port 1's FIFO reset missed its 8.5 ns bound by 0.054 ns. Repair now touches
only the nets that scan added to, and the scan stage ends at +0.472 ns.

Clock trees
-----------

Built by the tree builder from the pad, the ``clk_core`` tree of 4,349 sinks had 91 levels, arrivals from 2.5 to
19.7 ns and 22 ns of slew at a register, and with the fences opened to its buffers it had 128 levels and much
the same arrivals: the ring round the partition was beyond it. The trees of
``clk_core`` and ``clk_ref`` are now trunks of repeaters round the partition, with a tap at each repeater for the
registers and the clock gates near it and a leaf tree below each tap. With registers and clock gates on one tap,
the registers behind gates came up to 1.2 ns late: ``clk_core`` arrivals spread from 2.45 to 5.37 ns and
``clk_ref`` port means over 0.31 ns. With taps of their own for the gates, and the fences lifted as below, the
spread fell to 3.20 to 3.72 ns.

The fences were first kept as inclusive regions, which let tree buffers in. The tree builder's legalization then
moved 1,483 cells by more than 50 um, most of them out of the 10 um gaps between the fences and the partition to
its far side, up to 1.6 mm away, and setup read -11.1 ns before repair. The fences are now lifted before the trees,
and setup read +0.154 ns before repair. The tap nets first drove up to 21 buffers, and the fanout limit of 8 is now
set for the tree builder.

.. code-block:: text

   clock    corner sinks                   count insertion  earliest    latest    skew
   clk_core slow   registers                7663     3.504     3.199     3.724   0.525
   clk_ref  slow   registers                 939     3.817     3.753     3.910   0.157
   spi_sck  slow   rising                     89     1.361     1.357     1.362   0.005
   clk_core slow   partition clock pin         1     2.031
   clk_core fast   registers                7663     1.545     1.369     1.638   0.269
   clk_ref  fast   registers                 939     1.686     1.640     1.780   0.139
   spi_sck  fast   rising                     89     0.596     0.594     0.598   0.004
   clk_core fast   partition clock pin         1     0.893
   ok    clk_core tree: 2108 nets, widest 8 loads (clk_core_leaf_41)
   ok    chip registers 1.473 ns after the partition's clock pin at the slow corner, against its view's insertion delay of 1.494 ns
   ok    clk_ref port means within 0.078 ns of each other at the slow corner
   ok    clk_ref port means within 0.101 ns of each other at the fast corner

The report (``scripts/clock_tree_report.tcl``) failed eight items on the scanned design, which has no trees
(``make bombarral-clock-report-fault``). After the trees, setup repair found no violation and hold repair added
734 buffers at a margin of 0.03 ns; the stage ends at +0.269 ns setup and +0.032 ns hold.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          277138         69346           25.02%             0 /  3 / 33
   Metal3          500346        108229           21.63%             3 /  0 /  9
   Metal4          674994        126709           18.77%             0 /  2 / 10
   Metal5          830535        103173           12.42%             1 /  0 /  1
   Total          2283013        407457           17.85%             4 /  5 / 53

No guide enters the keep-out's blockage on Metal1 to Metal4 beyond the 7.2 um routing cell at its edge. A first
form of that check, which counted the edge cells, stopped the stage on 39 guides of the SPI and interrupt pads'
nets, whose wires stay outside the blockage there and cross it on Metal5. On a copy of the routed database with
one guide planted on Metal3 across the keep-out's middle (``make bombarral-keepout-check-fault``) it fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Scan
     - Trees
     - First route
     - Repaired route
   * - setup, worst (ns)
     - +0.484
     - +0.472
     - +0.269
     - +0.097
     - +0.417
   * - hold, worst (ns)
     - -
     - -
     - +0.032
     - -0.065
     - +0.069
   * - hold, total (ns)
     - -
     - -
     - 0.000
     - -1.369
     - 0.000

On the first route the fast corner missed hold by 0.065 ns at the partition's ingress inputs. Repair on the
routes' parasitics buffered 403 nets for slew and added about 1,800 hold buffers, and the second route ends with
every group met at both corners. Without the slew repair, which a first form of the stage left out, 15 of the
partition's pins broke its views' 1.0 ns slew limit after the second route. With it, four partition outputs
(``egr6_data`` and ``reg_rdata`` bits) exceed that limit by 0.01 to 0.06 ns, and the 56 output pads
exceed their Liberty limits under the board's 10 pF, as the sign-off configuration lists.

The RMII ports count from the mean ``clk_ref`` arrival at their registers, and measured from the ``clk_ref`` pad
their slack falls or rises by the insertion delay.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Receive hold (ns)
     - Receive setup (ns)
     - Transmit setup (ns)
     - Transmit hold (ns)
   * - slow, from the mean arrival
     - 3.534
     - +1.877
     - +1.287
     - +1.134
     - +6.224
   * - slow, from the pad
     -
     - -1.657
     - +4.821
     - -2.400
     - +9.758
   * - fast, from the mean arrival
     - 1.515
     - +1.920
     - +2.552
     - +6.996
     - +1.233
   * - fast, from the pad
     -
     - +0.406
     - +4.067
     - +5.481
     - +2.747

Counted from the mean arrival, the 2 ns receiver hold of the transmit outputs took about 5 ns of hold cells at the
slow corner on each output, which the insertion delay already gives at the pads. From the pad, transmit then
misses its 12 ns by 2.4 ns at the slow corner, and receive hold is 1.66 ns short there.

Scan shift was timed once on the routed database with the shift constraints and placement estimates. No scan data
pin and no scan port misses hold at either corner; the path through the lockup latch holds by 19.1 ns and
``scan_in`` into the first flop by 0.06 ns. Outside the chains the shift mode has 693 hold misses at the fast
corner: RMII inputs into registers clocked through ``u_refmux`` (-1.37 ns), resets through the test bypasses
(-0.76 ns) and synchronizer first stages.

Open
----

- ``make bombarral-cts`` stops until the partition's views are written after its own tree.
- Where the RMII budgets count from is to be settled: from the mean arrival, as sign-off counts, transmit carries
  hold cells that cost 2.4 ns of its 12 ns from the pad, and receive hold from the pad is 1.66 ns short.
- The shift mode's hold misses outside the chains are unrepaired, and the bist mode was not timed.
- The lockup latch is a latch, which the sign-off configuration's structure check must be told of.
- Four partition outputs exceed their slew limit by up to 0.06 ns, and ``check_antennas`` reports faults on 115
  nets, with no antenna repair yet.
- Neither the scan shift simulation nor the equivalence check was run on the scanned netlist, and sign-off was run
  on the placed DEF alone. The scan check finds synchronizer stages by their names (``stage1``, ``stage2``).
- Chain 1 shifts in 7,731 cycles, one fewer than it has flops.
