Chip placement 2: 2.80 mm die
=============================

With the fixes of run bombarral_place_01 and a 1.5 mm stand-in of the partition, the worst setup slack at the
slow corner is -0.046 ns (total -0.51 ns):

.. list-table::
   :header-rows: 1

   * - Path group
     - Run 1 (ns)
     - Run 2 (ns)
   * - recovery (asynchronous)
     - -4.87
     - -0.046
   * - bounded crossings
     - -0.10
     - +0.35
   * - ``clk_core``
     - -5.29
     - +0.69
   * - ``clk_ref``
     - +1.99
     - +2.00
   * - ``spi_sck``
     - +6.33
     - +7.55

The outline grew from a 2.56 mm die to 2.80 mm (core 2.12 mm). The 53% rule gives a 2.66 mm die from the
synthesized areas, but the partition must stay 40 um clear of the keep-out, and the west and south ring of 90 um
that this leaves could not hold the port units (detailed placement failed 13,654 sites short at a 2.72 mm die).
The outline stays an estimate until RTL freeze.

The worst remaining path is the recovery from ``rst_n`` to the RX FIFO of port 4. With the real partition views
(1,421.28 um) in a scratch run it read -0.446 ns. RMII outputs have 5.6 ns of setup slack with ideal clocks,
which is the room for the ``clk_ref`` trunk. Not run: scan, clock trees, hold repair, routing.
