Pad map
=======

The chip is packaged in a QFN-88 with 22 pads on each side: 70 signal pads and 18 supply pads. Every signal pad
is a wrapper ``u_pad_<pin>`` (bus bits as ``_<n>``) around the kit cell ``u_cell``, and the supply pads are
``u_pad_vdd_<side>``, ``u_pad_vss_<side>``, ``u_pad_iovdd_<side>`` and ``u_pad_iovss_<side>`` on every side, plus
``u_pad_iovdd_e2`` and ``u_pad_iovss_n2``. The order below is the one the floorplan places, held in the flow's
pad map, and it is frozen with the outline.

Rules
-----

* Each side carries the RMII pads of its two ports: ports 0 and 1 on the west, 2 and 3 on the south, 4 and 5 on
  the east, 6 and 7 on the north. Port k uses ``rmii_rxd`` and ``rmii_txd`` bits 2k and 2k+1 and bit k of
  ``rmii_crs_dv``, ``rmii_rx_er`` and ``rmii_tx_en``.
* Each port's receive group lies at the outer end and its transmit group toward the middle, so the six transmit
  pads of a side surround that side's I/O supply pair, which sits beside the core supply pair in the middle.
* ``clk_core`` sits between the core supply pads in the middle of the north row and ``clk_ref`` in the middle of
  the south row, each flanked by quiet supplies rather than switching outputs.
* The 350 x 350 um keep-out at the north-east core corner faces the north-east ends of the north and east rows.
  Those ends hold only slow pads: the extra IOVSS, ``spi_miso`` and ``irq`` on the north, the extra IOVDD and the
  three SPI inputs on the east. No RMII pad overlaps the keep-out's span, so every RMII register can sit beside
  its pad.
* Transmit pads are ``sg13g2_IOPadOut16mA`` (about 4.2 ns into 10 pF at the slow corner), inputs
  ``sg13g2_IOPadIn``. The 4 mA cell cannot meet the 12 ns RMII output budget and is not used.

Placement
---------

The pads stand in I/O rows 320 um deep from the die edge (70 um seal-ring offset, 70 um bond pad, 180 um I/O
cell). On the west and south rows the 22 pads are spread evenly between the corner cells. On the north and east
rows the pads outside the keep-out's span are spread evenly from the corner to the keep-out's edge, and the slow
pads evenly over the rest of the row. Gaps are filled with the kit's I/O fillers, so no two supply pads abut.

The position is the pad centre along its row in um from the die's south-west corner, on the 2.73 mm die (see
the chip floorplan). Rows run from south to north on the west and east sides and from west to east on the south
and north sides.

West side
---------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 12

   * - Slot
     - Pad
     - Port
     - Cell
     - Position (um)
   * - 1
     - ``scan_in[0]``
     - 
     - ``sg13g2_IOPadIn``
     - 367
   * - 2
     - ``scan_in[1]``
     - 
     - ``sg13g2_IOPadIn``
     - 462
   * - 3
     - ``rmii_rxd[0]``
     - 0
     - ``sg13g2_IOPadIn``
     - 557
   * - 4
     - ``rmii_rxd[1]``
     - 0
     - ``sg13g2_IOPadIn``
     - 652
   * - 5
     - ``rmii_crs_dv[0]``
     - 0
     - ``sg13g2_IOPadIn``
     - 747
   * - 6
     - ``rmii_rx_er[0]``
     - 0
     - ``sg13g2_IOPadIn``
     - 842
   * - 7
     - ``rmii_txd[0]``
     - 0
     - ``sg13g2_IOPadOut16mA``
     - 937
   * - 8
     - ``rmii_txd[1]``
     - 0
     - ``sg13g2_IOPadOut16mA``
     - 1032
   * - 9
     - ``rmii_tx_en[0]``
     - 0
     - ``sg13g2_IOPadOut16mA``
     - 1127
   * - 10
     - ``u_pad_iovdd_w``
     - 
     - ``sg13g2_IOPadIOVdd``
     - 1222
   * - 11
     - ``u_pad_vdd_w``
     - 
     - ``sg13g2_IOPadVdd``
     - 1317
   * - 12
     - ``u_pad_vss_w``
     - 
     - ``sg13g2_IOPadVss``
     - 1412
   * - 13
     - ``u_pad_iovss_w``
     - 
     - ``sg13g2_IOPadIOVss``
     - 1507
   * - 14
     - ``rmii_tx_en[1]``
     - 1
     - ``sg13g2_IOPadOut16mA``
     - 1602
   * - 15
     - ``rmii_txd[3]``
     - 1
     - ``sg13g2_IOPadOut16mA``
     - 1697
   * - 16
     - ``rmii_txd[2]``
     - 1
     - ``sg13g2_IOPadOut16mA``
     - 1792
   * - 17
     - ``rmii_rx_er[1]``
     - 1
     - ``sg13g2_IOPadIn``
     - 1887
   * - 18
     - ``rmii_crs_dv[1]``
     - 1
     - ``sg13g2_IOPadIn``
     - 1982
   * - 19
     - ``rmii_rxd[3]``
     - 1
     - ``sg13g2_IOPadIn``
     - 2077
   * - 20
     - ``rmii_rxd[2]``
     - 1
     - ``sg13g2_IOPadIn``
     - 2172
   * - 21
     - ``scan_out[0]``
     - 
     - ``sg13g2_IOPadOut16mA``
     - 2267
   * - 22
     - ``scan_out[1]``
     - 
     - ``sg13g2_IOPadOut16mA``
     - 2362

South side
----------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 12

   * - Slot
     - Pad
     - Port
     - Cell
     - Position (um)
   * - 1
     - ``scan_en``
     - 
     - ``sg13g2_IOPadIn``
     - 367
   * - 2
     - ``test_mode``
     - 
     - ``sg13g2_IOPadIn``
     - 462
   * - 3
     - ``rmii_rxd[4]``
     - 2
     - ``sg13g2_IOPadIn``
     - 557
   * - 4
     - ``rmii_rxd[5]``
     - 2
     - ``sg13g2_IOPadIn``
     - 652
   * - 5
     - ``rmii_crs_dv[2]``
     - 2
     - ``sg13g2_IOPadIn``
     - 747
   * - 6
     - ``rmii_rx_er[2]``
     - 2
     - ``sg13g2_IOPadIn``
     - 842
   * - 7
     - ``rmii_txd[4]``
     - 2
     - ``sg13g2_IOPadOut16mA``
     - 937
   * - 8
     - ``rmii_txd[5]``
     - 2
     - ``sg13g2_IOPadOut16mA``
     - 1032
   * - 9
     - ``rmii_tx_en[2]``
     - 2
     - ``sg13g2_IOPadOut16mA``
     - 1127
   * - 10
     - ``u_pad_iovdd_s``
     - 
     - ``sg13g2_IOPadIOVdd``
     - 1222
   * - 11
     - ``u_pad_vdd_s``
     - 
     - ``sg13g2_IOPadVdd``
     - 1317
   * - 12
     - ``clk_ref``
     - 
     - ``sg13g2_IOPadIn``
     - 1412
   * - 13
     - ``u_pad_vss_s``
     - 
     - ``sg13g2_IOPadVss``
     - 1507
   * - 14
     - ``u_pad_iovss_s``
     - 
     - ``sg13g2_IOPadIOVss``
     - 1602
   * - 15
     - ``rmii_tx_en[3]``
     - 3
     - ``sg13g2_IOPadOut16mA``
     - 1697
   * - 16
     - ``rmii_txd[7]``
     - 3
     - ``sg13g2_IOPadOut16mA``
     - 1792
   * - 17
     - ``rmii_txd[6]``
     - 3
     - ``sg13g2_IOPadOut16mA``
     - 1887
   * - 18
     - ``rmii_rx_er[3]``
     - 3
     - ``sg13g2_IOPadIn``
     - 1982
   * - 19
     - ``rmii_crs_dv[3]``
     - 3
     - ``sg13g2_IOPadIn``
     - 2077
   * - 20
     - ``rmii_rxd[7]``
     - 3
     - ``sg13g2_IOPadIn``
     - 2172
   * - 21
     - ``rmii_rxd[6]``
     - 3
     - ``sg13g2_IOPadIn``
     - 2267
   * - 22
     - ``rst_n``
     - 
     - ``sg13g2_IOPadIn``
     - 2362

East side
---------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 12

   * - Slot
     - Pad
     - Port
     - Cell
     - Position (um)
   * - 1
     - ``rmii_rxd[8]``
     - 4
     - ``sg13g2_IOPadIn``
     - 367
   * - 2
     - ``rmii_rxd[9]``
     - 4
     - ``sg13g2_IOPadIn``
     - 463
   * - 3
     - ``rmii_crs_dv[4]``
     - 4
     - ``sg13g2_IOPadIn``
     - 558
   * - 4
     - ``rmii_rx_er[4]``
     - 4
     - ``sg13g2_IOPadIn``
     - 654
   * - 5
     - ``rmii_txd[8]``
     - 4
     - ``sg13g2_IOPadOut16mA``
     - 750
   * - 6
     - ``rmii_txd[9]``
     - 4
     - ``sg13g2_IOPadOut16mA``
     - 845
   * - 7
     - ``rmii_tx_en[4]``
     - 4
     - ``sg13g2_IOPadOut16mA``
     - 941
   * - 8
     - ``u_pad_iovdd_e``
     - 
     - ``sg13g2_IOPadIOVdd``
     - 1036
   * - 9
     - ``u_pad_vdd_e``
     - 
     - ``sg13g2_IOPadVdd``
     - 1132
   * - 10
     - ``u_pad_vss_e``
     - 
     - ``sg13g2_IOPadVss``
     - 1227
   * - 11
     - ``u_pad_iovss_e``
     - 
     - ``sg13g2_IOPadIOVss``
     - 1323
   * - 12
     - ``rmii_tx_en[5]``
     - 5
     - ``sg13g2_IOPadOut16mA``
     - 1418
   * - 13
     - ``rmii_txd[11]``
     - 5
     - ``sg13g2_IOPadOut16mA``
     - 1514
   * - 14
     - ``rmii_txd[10]``
     - 5
     - ``sg13g2_IOPadOut16mA``
     - 1610
   * - 15
     - ``rmii_rx_er[5]``
     - 5
     - ``sg13g2_IOPadIn``
     - 1705
   * - 16
     - ``rmii_crs_dv[5]``
     - 5
     - ``sg13g2_IOPadIn``
     - 1801
   * - 17
     - ``rmii_rxd[11]``
     - 5
     - ``sg13g2_IOPadIn``
     - 1896
   * - 18
     - ``rmii_rxd[10]``
     - 5
     - ``sg13g2_IOPadIn``
     - 1992
   * - 19
     - ``u_pad_iovdd_e2``
     - 
     - ``sg13g2_IOPadIOVdd``
     - 2086
   * - 20
     - ``spi_cs_n``
     - 
     - ``sg13g2_IOPadIn``
     - 2178
   * - 21
     - ``spi_sck``
     - 
     - ``sg13g2_IOPadIn``
     - 2271
   * - 22
     - ``spi_mosi``
     - 
     - ``sg13g2_IOPadIn``
     - 2363

North side
----------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 12

   * - Slot
     - Pad
     - Port
     - Cell
     - Position (um)
   * - 1
     - ``rmii_rxd[12]``
     - 6
     - ``sg13g2_IOPadIn``
     - 365
   * - 2
     - ``rmii_rxd[13]``
     - 6
     - ``sg13g2_IOPadIn``
     - 455
   * - 3
     - ``rmii_crs_dv[6]``
     - 6
     - ``sg13g2_IOPadIn``
     - 546
   * - 4
     - ``rmii_rx_er[6]``
     - 6
     - ``sg13g2_IOPadIn``
     - 636
   * - 5
     - ``rmii_txd[12]``
     - 6
     - ``sg13g2_IOPadOut16mA``
     - 727
   * - 6
     - ``rmii_txd[13]``
     - 6
     - ``sg13g2_IOPadOut16mA``
     - 817
   * - 7
     - ``rmii_tx_en[6]``
     - 6
     - ``sg13g2_IOPadOut16mA``
     - 908
   * - 8
     - ``u_pad_iovdd_n``
     - 
     - ``sg13g2_IOPadIOVdd``
     - 998
   * - 9
     - ``u_pad_vdd_n``
     - 
     - ``sg13g2_IOPadVdd``
     - 1089
   * - 10
     - ``clk_core``
     - 
     - ``sg13g2_IOPadIn``
     - 1180
   * - 11
     - ``u_pad_vss_n``
     - 
     - ``sg13g2_IOPadVss``
     - 1270
   * - 12
     - ``u_pad_iovss_n``
     - 
     - ``sg13g2_IOPadIOVss``
     - 1361
   * - 13
     - ``rmii_tx_en[7]``
     - 7
     - ``sg13g2_IOPadOut16mA``
     - 1451
   * - 14
     - ``rmii_txd[15]``
     - 7
     - ``sg13g2_IOPadOut16mA``
     - 1542
   * - 15
     - ``rmii_txd[14]``
     - 7
     - ``sg13g2_IOPadOut16mA``
     - 1632
   * - 16
     - ``rmii_rx_er[7]``
     - 7
     - ``sg13g2_IOPadIn``
     - 1723
   * - 17
     - ``rmii_crs_dv[7]``
     - 7
     - ``sg13g2_IOPadIn``
     - 1813
   * - 18
     - ``rmii_rxd[15]``
     - 7
     - ``sg13g2_IOPadIn``
     - 1904
   * - 19
     - ``rmii_rxd[14]``
     - 7
     - ``sg13g2_IOPadIn``
     - 1994
   * - 20
     - ``u_pad_iovss_n2``
     - 
     - ``sg13g2_IOPadIOVss``
     - 2101
   * - 21
     - ``spi_miso``
     - 
     - ``sg13g2_IOPadOut16mA``
     - 2225
   * - 22
     - ``irq``
     - 
     - ``sg13g2_IOPadOut16mA``
     - 2348

Supply pads
-----------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Role
   * - ``VDD``, ``VSS``
     - one pair a side
     - core supply, tied to the TopMetal1 and TopMetal2 core ring
   * - ``IOVDD``, ``IOVSS``
     - one pair a side, plus ``u_pad_iovdd_e2`` and ``u_pad_iovss_n2``
     - I/O supply of the pad ring, joined around the ring by abutment

The I/O supply count rests on the simultaneous-switching estimate with all 24 transmit outputs switching into
10 pF together (Power Distribution and Noise, section Simultaneous Switching Noise).
