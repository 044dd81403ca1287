Chip floorplan
==============

The chip level is a square die of 2.56 mm with a ring of 88 pads, the hardened partition ``swcore`` as a macro
near the centre of the core, and the eight port units, the SPI slave, the registers, the time base and the reset
and clock logic placed as standard cells in the ring of core between the partition and the pads. The pad order is
given in the pad map.

Outline
-------

The pad frame places, from the die edge inward, a 70 um seal-ring offset, the 70 um bond pad and the 180 um I/O
cell, so the I/O rows end 320 um inside the die. The core ring of the power grid takes the next 20 um (two 6 um
rings 2 um apart, 2 um outside the core, and 4 um of spare), so the core starts 340 um inside the die and the die
is the core plus 0.68 mm.

Utilization is counted flat, over the core less the keep-out: all standard cells of both levels, fill and decap
aside, plus the seven SRAMs. The figures come from the first synthesis of both levels.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - chip level standard cells (43,157 cells, pads aside)
     - 0.759
   * - ``swcore`` standard cells (9,132 cells)
     - 0.169
   * - SRAMs: four 512x64, two 512x32, one 256x16
     - 0.817
   * - total
     - 1.745

At 53% the cells need 3.29 mm2, which with the 0.1225 mm2 keep-out is a core of 1.85 mm and a die of 2.53 mm.

The pad ring needs more. Slow pads alone may face the keep-out, so on the north row the 19 pads that are not slow
(14 RMII pads, four supply pads and ``clk_core``) must fit between the corner cell and the keep-out's west edge.
The row starts 320 um inside the die and the keep-out starts 690 um inside the opposite edge (340 um core margin
and 350 um keep-out). With a filler of at least 1 um beside each pad, 19 x 81 um = 1,539 um must fit in
D - 1,010 um, so D is at least 2.549 mm. Without the keep-out rule the ring alone would need 2.40 mm
(22 x 80 um plus two corners and their offsets).

The die is therefore 2.56 mm square and the core 1.88 mm, with 3.412 mm2 outside the keep-out and a flat
utilization of 51%. The outline is frozen with the RTL.

Partition
---------

``swcore`` is placed in R0 with its lower-left corner at (630, 631) um, so that it spans 630 to 1830 um in both
directions. It starts centred on the core and is moved south-west until its north-east corner is 40 um clear of
the keep-out in both directions, which leaves a 40 um channel for wires that pass the keep-out. The ring of core
around it is 290 um wide on the west and south and 390 um wide on the east and north. The partition's pins for
ports 0 and 1 face west, 2 and 3 south, 4 and 5 east and 6 and 7 north, each pair in the middle half of its side
in front of the pinwheel's mouth, and ``clk_core`` is in the north mouth.

Until the partition's own flow writes its views, the chip uses a stand-in of 1,200 um square made from the
partition's port list: pins on Metal3 (west, east) and Metal2 (south, north), Metal1 to Metal5 blocked, supply
straps on TopMetal1, and a Liberty view in which each input has a register's setup and each output a register's
clock-to-output.

Keep-out
--------

The 350 x 350 um keep-out for the next revision's process monitor covers the core's north-east corner, from
(1870, 1870) to (2220, 2220) um. It is a hard placement blockage and a routing blockage on Metal1 to Metal4,
and the standard-cell rows inside it are removed, so that neither cells nor Metal1 rails and their vias are drawn
there. Metal5 and the top metals may cross it. Fill must stay out of it.

Placement of the units
----------------------

Each port unit is fenced between its pads and the partition side that faces them. The fence spans the port's
seven RMII pads along the side with 60 um to spare at each end (on the north and east sides it stops at the
keep-out), and reaches from the core edge to 10 um short of the partition. A port unit's registers are found by
their instance names (``u_port<k>``). The logic between them carries no unit name after synthesis, so each such
cell joins the fence of the one port whose cells it alone connects to, found over signal nets of up to 16 pins;
reset and clock pins are passed over, so that shared reset buffers stay free. Cells that serve several ports, the
time base, the registers, the SPI slave and the reset logic are placed freely by timing-driven placement, which
draws the SPI slave and the registers to the north-east, where the SPI pads and the partition's register pins
are.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - TopMetal1, TopMetal2
     - core ring, joined to the four ``VDD`` and four ``VSS`` pads
     - 6.0
     - 
   * - TopMetal2
     - horizontal straps, across the partition
     - 4.0
     - 75.6
   * - TopMetal1
     - vertical straps, cut at the partition
     - 4.0
     - 75.6
   * - Metal5
     - horizontal straps
     - 2.0
     - 75.6
   * - Metal1
     - rails on every row
     - 0.44
     - 3.78

Metal1 rails and Metal5 straps reach TopMetal1 through via stacks, and TopMetal1 reaches TopMetal2. The
partition brings its own supply straps on TopMetal1 as pins; a macro grid over ``swcore`` holds only the via
from TopMetal2 down to them, so the chip's TopMetal2 straps feed the partition. The I/O supplies ``IOVDD`` and
``IOVSS`` run inside the pad ring and are joined by abutment through the I/O fillers.

Clocks
------

``clk_core`` enters at the middle of the north row and feeds the chip's core tree and the partition's clock pin
in its north mouth, 390 um south of the core's north edge; the chip tree is balanced to the partition's insertion delay.

``clk_ref`` enters at the middle of the south row and passes the test multiplexer ``u_refmux``, which is placed
beside the pad. Its trunk runs in the ring of core, never across the partition: from the south pad west and east
along the south side, up the west and east sides, and along the north side to the keep-out's west edge, about
3 mm from the pad to the farthest north port. Taps along the trunk feed the RMII receive and transmit registers
of each port, which sit beside their pads, and the taps are balanced so that all eight ports see the same
insertion delay. The budget for the transmit path is 12 ns less 0.6 ns of uncertainty, the 16 mA pad (4.2 ns),
the register's clock-to-output and the wire to the pad (about 0.7 ns together), which leaves about 6 ns for the
input pad, the multiplexer and the trunk. The same insertion delay lowers receive hold margin one for one, and
that hold is repaired on the data side, where setup has about 4 ns to spare.

The ``spi_sck`` tree starts at ``u_sckmux``, which is to be placed beside the east SPI pads, and serves only the
SPI slave in the north-east of the ring.
