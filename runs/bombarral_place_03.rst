Chip placement 3: real partition views, 2.73 mm die
===================================================

The chip now places against the partition's own abstract and timing views (1,421.28 um square) instead of a
stand-in. With those views the recovery from ``rst_n`` to the RX FIFO of port 4 first read -0.446 ns. Its reset
net ran from the reset region to port 2, back, round to port 0 and back again: the flow had joined the shared
reset inverters and buffers of synthesis to the fence of the first port they touched. Placement now traces the
reset network (logic that reaches reset pins without passing a register) and puts each such cell in the one unit
it resets, or in the reset region if it resets several (162 cells, 55 shared). That path went to about +4.1 ns.

.. code-block:: text

   worst slack max 0.377
   tns max 0.000

.. list-table::
   :header-rows: 1

   * - Path group
     - Run 2 (ns)
     - Run 3 (ns)
     - Worst endpoint in run 3
   * - recovery (asynchronous)
     - -0.046
     - +0.377
     - ``u_port1.u_rx_fifo`` pointer synchronizer, from ``rst_n``
   * - bounded crossings
     - +0.35
     - +0.752
     - ``u_swcore/rst_switch_n``
   * - ``clk_core``
     - +0.69
     - +0.793
     - ``u_port3.u_rx_mac.window_high[31]``
   * - ``clk_ref``
     - +2.00
     - +2.002
     - ``u_port3.u_rmii_rx.rxd[0]``
   * - ``spi_sck``
     - +7.55
     - +7.506
     - ``u_spi.address[0]``

The outline is set by the ring around the partition: the port units need 230 um west and south of it, which
gives a 2.05 mm core and a 2.73 mm die (the 53% rule alone gives 2.64 mm, the pad ring 2.549 mm). Flat
utilization is 48%. The fences of ports 1 and 3, which stop at the partition's span, are 63% and 76% full
against 29 to 50% for the others, a routing risk to judge at global route.

Early sign-off of the chip is PARTIAL with two open items in ``constrained`` (the select's SCK-referenced path
into its core-clock synchronizer; see signoff/pending). Not run: scan at the chip level, clock trees, hold,
routing.
