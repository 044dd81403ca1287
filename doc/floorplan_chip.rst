Chip floorplan
==============

The chip level is a square die of 2.88 mm with a ring of 88 pads, the hardened partition ``swcore`` as a macro
near the centre of the core, and the eight port units, the SPI slave, the registers, the time base and the reset
and clock logic placed as standard cells in the ring of core between the partition and the pads. The pad order is
given in the pad map. The outline below is derived from the routed area of both levels at RTL freeze.

Outline
-------

The pad frame places, from the die edge inward, a 70 um seal-ring offset, the 70 um bond pad and the 180 um I/O
cell, so the I/O rows end 320 um inside the die. The core ring of the power grid takes the next 20 um (two 6 um
rings 2 um apart, 2 um outside the core, and 4 um of spare), so the core starts 340 um inside the die and the die
is the core plus 0.68 mm.

The outline is fixed at RTL freeze by 53% utilization, counted flat over the core less the keep-out: all
standard cells of both levels, fill and decap aside, plus the seven SRAMs. The areas are those of the last routed
layouts before freeze, the chip of run ``bombarral_detail_01`` and the partition of run ``swcore_signoff_02``,
as the utilization check counts them (``make check-utilization``), so clock trees, scan, hold buffers and
antenna diodes are included.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area (mm2)
   * - chip level standard cells
     - 48,345
     - 0.966
   * - ``swcore`` standard cells
     - 35,527
     - 0.711
   * - SRAMs: four 512x64, two 512x32, one 256x16
     - 7
     - 0.817
   * - total
     -
     - 2.494

At 53% they need 2.494 / 0.53 = 4.706 mm2, and with the 0.1225 mm2 keep-out 4.828 mm2, a core of 2.197 mm. The
die is the core plus 0.68 mm, 2.877 mm, rounded up to 2.88 mm. The rows snap the core to 2,199.36 by 2,196.18 um
from (340.32, 340.20) um, so the core less the keep-out is 4.708 mm2 and the table's cells fill 52.98% of it.

The pad ring needs less. Slow pads alone may face the keep-out, so on the north row the 19 pads that are not slow
(14 RMII pads, four supply pads and ``clk_core``) must fit between the corner cell and the keep-out's west edge.
The row starts 320 um inside the die and the keep-out starts 690 um inside the opposite edge (340 um core margin
and 350 um keep-out). With a filler of at least 1 um beside each pad, 19 x 81 um = 1,539 um must fit in
D - 1,010 um, so D is at least 2.549 mm.

Before freeze the die was 2.73 mm, set by the ring of core that the port units need around the partition
(230 um on the west and south), where the synthesis areas gave 48%. The routed layout then filled 61.2% of that
core, since scan, the trees, repair and hold buffers added a third to the synthesis figures. At 2.88 mm the ring
is about 390 um on every side. The outline and the pad map are frozen with this die, and the floorplan stops if
the partition would leave less than 230 um for the port units.

Partition
---------

``swcore`` is placed in R0 with its lower-left corner at (725.28, 725.76) um, on the site and row grid, so that
it spans to (2146.56, 2147.04) um. It starts centred on the core and is moved south-west until its north-east
corner is at least 40 um clear of the keep-out, which leaves a channel of 43 um on the east and 39 um on the
north (after the rows' snap) for wires that pass the keep-out. The ring of core around it is 385 um wide on the
west and south and 389 to 393 um on the east and north.
The partition's pins for ports 0 and 1 face west, 2 and 3 south, 4 and 5 east and 6 and 7 north, and
``clk_core`` is in the north mouth.

The chip reads the partition as the abstract and the timing views that the partition's own flow writes, from its
routed layout once that exists and else from its placed one, so the chip is rebuilt whenever those views change.
The clock stage balances the chip's tree to the insertion delay of the routed views (1.657 ns at the slow corner,
in release 1.1).

Keep-out
--------

The 350 x 350 um keep-out for the next revision's process monitor covers the core's north-east corner as the
rows snap it, from (2189.68, 2186.38) to (2539.68, 2536.38) um. It is a hard placement blockage and a routing blockage on Metal1 to Metal4,
and the standard-cell rows inside it are removed, so that neither cells nor Metal1 rails and their vias are drawn
there. Metal5 and the top metals may cross it. Fill must stay out of it.

Placement of the units
----------------------

Each port unit is fenced between its pads and the partition side that faces them. The fence spans the port's
seven RMII pads along the side with 120 um to spare at each end, within the span of the partition's side, and
reaches from the core edge to 10 um short of the partition. The fence of port 1, whose pads reach past the
partition in the north-west, follows them into that corner. The other corners stay outside every port fence. A port
unit's registers are found by their instance names (``u_port<k>``), and the registers block's counters, stamp
records and first read stage of port k join that port's fence. Each side's ``latency_pair`` register, which holds
the larger latency maximum of the side's two ports, joins the fence of the side's first port, so that only its
register leg to the chip-wide maximum crosses the ring. The logic between registers carries no unit name after
synthesis, so each such cell joins the fence of the one unit whose cells it connects to over signal nets. A net of
more than 16 pins counts only by its driver, since a broadcast clear or select reaches every unit, and reset and
clock pins are passed over, so that shared reset buffers stay free. A cell whose neighbours lie in several units
joins the one unit that its outputs feed. Left outside every fence, the gate that merges the broadcast latency
clear into port 3's latency maximum stood beside the control fence, and that path crossed the chip twice on
6.5 mm of wire, which the metal fill's coupling took below zero setup slack (design review, finding U).

The rest of the registers block, the SPI slave and the time base are fenced in the north ring between the fences
of ports 6 and 7, and the reset logic in the south-east corner of the ring beside the ``rst_n`` pad. Placed
freely, the control logic was spread over the whole ring, and the time base's adder alone missed the clock by
9 ns. From the corner the reset trees reach round the ring both ways. In the middle of the east ring, 1.2 mm from
the pad, the bounds from ``rst_n`` into the far ports' FIFOs missed by 0.85 ns in the 2.88 mm outline. Cells that
serve several units and the clock multiplexers are placed freely.

The reset network is assigned before the other logic. Every cell from which a reset pin is reached without
passing a register (the test-mode bypasses of the reset synchronizers, the gates that join both sides' resets at
each FIFO, and the inverters and buffers of synthesis between them) joins the fence of the one unit whose
registers it resets, and a cell that resets several units joins the reset fence. Joined by their other pins
instead, shared reset inverters went into the fences of single ports, and the FIFO reset of port 4 ran from the
reset fence to port 2, back, round to port 0 and back again, which missed the ``rst_n`` bound by 0.45 ns with
the partition's real views. With the reset network assigned, 162 cells, 55 of them in the reset fence, the
recovery paths into port 4's FIFOs have 4.1 ns to spare, and the worst is now that to port 1, the farthest from
the reset fence.

The reset nets reach several thousand registers each. Before repair, the registers on each of them are grouped in
tiles of 250 um and a buffer is put at the centre of each tile, so that the buffer tree grows from the tiles
rather than as one chain along the ring. Every other net with eight loads or more that span over 2.5 mm, such as
those from the reset and control logic into the FIFOs of every port, is tiled the same way: buffered as it
stood, one ran as a chain of small buffers round three quarters of the ring to the far ports. A buffer that a
repair puts inside a fence joins that fence.

The port fences hold about 0.08 mm2 of cells each. In the 2.73 mm outline of the trial layouts, with a ring of
230 um on the west and south, the fence of port 3 had to follow its pads into the south-east corner to be
placeable; in the 385 um ring every port fence ends at the partition's span.

Placement is timing-driven, followed by repair of slew, capacitance, fanout and wires longer than 1.5 mm, detailed
placement, setup repair at high effort that also closes the ends within reach where others miss, and a second
detailed placement. The slack report is taken at the slow corner with the 5% derates of the constraints.

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst setup slack (ns)
     - Worst endpoint
   * - asynchronous (recovery)
     - 0.930
     - time base of port 6 (``u_port6.u_time``), from ``rst_n``
   * - bounded crossings (``set_max_delay``)
     - 2.796
     - ``u_reset.u_spi_bypass``, from ``rst_n``
   * - ``clk_core``
     - 0.596
     - ``u_port3.u_rx_mac.accepted``
   * - ``clk_ref``
     - 1.958
     - ``u_port4.u_rmii_rx.rxd[0]``
   * - ``spi_sck``
     - 7.336
     - ``u_spi.write_data[0]``

These slacks are from placement in run ``bombarral_freeze_01``, with ideal clocks and estimated wires, and the
partition's paths are those of its slow timing view. The bound of ``spi_cs_n`` into its synchronizer ``u_reset.u_select_sync``, 8.5 ns from the
pad on ``clk_core``, is met, and the placement stops if it is missed.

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

``clk_core`` enters at the middle of the north row and reaches the chip's registers over a trunk of
``sg13g2_buf_8`` repeaters, one every 300 um along the middle of the ring. From the pad it runs west and east
along the north side, down both sides (on the east through the channel between the partition and the keep-out)
and along the south side, where the two arms end. Each load of the pad net moves to a tap buffer at the repeater
nearest it, one tap for the registers and another for the clock gates there, and a leaf tree of at most eight
loads a net is built below each tap. The clock gates get taps of their own so that the registers behind a gate
are not later than the others by the gate and its branch. The partition's clock pin in its north mouth has its
own tap. The partition's pin counts its own insertion delay, the clock tree path of its slow view's clock pin, so
that the chip's registers are clocked that long after the pin, as the partition's registers are.

The taps are then evened out, and held back for the shift mode. In shift the ``clk_ref`` and SPI registers take
``clk_core`` through the test multiplexers after their own trees, and the scan enable makes every register a port
register, which must lie within 1.2 ns (3% of the 40 ns shift period) of the mean arrival. The latest tap is
therefore brought to within 0.9 ns of the ``clk_ref`` registers' arrival in shift: delay cells at the root of the
registers' trunk, common to every tap so that they add no skew under the timing derates, then delay cells ahead
of each early tap. The test multiplexers ``u_refmux`` and ``u_sckmux`` and the interrupt register take an early
trunk along the same arms, cut after the last repeater that one of them uses. The SPI tree is delayed after
``u_sckmux`` to within 0.9 ns of the core taps too; its budgets of 10 ns hold on MOSI and the select and 40 ns for
MISO leave room for that in normal operation.

``clk_ref`` enters at the middle of the south row and passes ``u_refmux`` beside the pad. Its trunk runs in the
ring of core beside the pads, never across the partition: from ``u_refmux`` west and east along the south side, up
the west and east sides, and along the north side to the keep-out's west edge. Taps along it feed the RMII receive
and transmit registers of each port, and they are evened out with buffers, so that the eight ports see the same
insertion delay at both corners. Delay cells slow down more from the fast corner to the slow one than the trunk's
wire does, and taps evened out with them at the slow corner came 0.15 ns apart at the fast one, so each tap's
arrival is taken as its slow one with a quarter weight of its fast one scaled to the slow corner. The port budgets
count from each clock's edge at its pad, where the board sees it, so the insertion delay lowers receive hold
margin and uses up transmit time one for one.

The interrupt register is the one chip register off the balanced taps. Timed from the ``clk_core`` pad, the
balanced insertion delay and the pad into 10 pF would leave ``irq`` short of the core period, so the register
takes a tap of its own off the early trunk. Its reset comes from ``u_reset.u_core_sync`` over the balanced tree,
so the tap is held back 1.2 ns for the reset's recovery, and the register is clocked 3.5 ns ahead of the others
at the slow corner.

The ``spi_sck`` tree starts at ``u_sckmux``, beside the east SPI pads at the keep-out, and serves only the SPI
slave in the north ring. The falling-edge MISO register hangs from its own branch behind an inverter.

The fences are lifted before the trees are built, since tree buffers barred from them had to stand in the gaps
between fences and the partition, and cells pushed out of those gaps were moved to the far side of the partition.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - ``clk_core`` registers
     - 5.53
     - 0.48
     - 2.42
     - 0.28
   * - ``clk_ref`` registers, all ports
     - 4.46
     - 0.16
     - 1.96
     - 0.15
   * - interrupt register
     - 1.99
     -
     -
     -

The figures are those of the clock tree report on estimated wires in run ``bombarral_freeze_01``, with the
partition's routed views (1.484 ns of insertion at the slow corner); the chip's registers are clocked 1.462 ns
after the partition's clock pin. The ``clk_ref`` port means lie within 0.105 ns of each other at the slow corner
and 0.115 ns at the fast one.

Shift mode
----------

A stage after the trees times the shift mode on them: nine delay cells at the root of the scan enable's tree take
up most of the 3 ns by which it reaches the registers ahead of the tree, and setup and hold repair in shift
follow, with 0.1 ns of hold margin. The cells that this stage adds are held against the func repairs of the
later stages, which would otherwise take out hold buffers on paths that are false paths for hold in func, such
as the SPI crossings. The tester changes the functional inputs half a period after the clock edge at its pad and
strobes the functional outputs 4 ns before the next edge, so that they need no hold delay behind the tree and
MISO, which leaves on the falling edge, has 16 ns.

Scan
----

Scan flops replace the plain flops in place after placement, and two chains are stitched by location. Each runs
from its ``scan_in`` pad at the south end of the west row, through a segment of chip flops to the partition's
``scan_in`` pin on its west edge, through the partition's own chain, and from its ``scan_out`` pin through a
second segment to the ``scan_out`` pad at the north end of the west row.

.. list-table::
   :header-rows: 1

   * - Chain
     - To the partition
     - Partition
     - From the partition
     - Flops
   * - 0
     - 3,422 core flops, outer half of the ring, counter-clockwise from the south-west
     - 3,369
     - lockup latch on ``clk_core``, then the 939 ``clk_ref`` flops round the ring
     - 7,730
   * - 1
     - 2,424 core flops, inner half of the ring
     - 3,370
     - 1,817 core flops west of the partition, south and back north, then the 32 MISO flops and the 89 rising
       SPI flops
     - 7,732

In shift all flops are clocked from ``clk_core``, the ``clk_ref`` and SPI flops through the test multiplexers and
so later than the rest. Each chain therefore starts on core flops and changes clock domain only near its end,
where a late clock does no harm to the scan output. Chain 0 passes from the partition to the ``clk_ref`` flops
through a lockup latch (``sg13g2_dllrq_1``, reset tied high) open while ``clk_core`` is low, which holds the bit
through the next rising edge however late the reference tree delivers it. Chain 1 passes from the core flops to
the falling-edge MISO register, which takes each bit half a period after the edge that launched it and hands it
on to the rising SPI flops half a period before their edge, so that neither step depends on the trees' skew. The
first MISO flop adds no shift cycle, so chain 1 shifts in one cycle fewer than it has flops. Every synchronizer's
first stage is stitched right ahead of its own second stage, so that its output reaches nothing else and no chain
or segment ends on it. ``scan_en`` is split into 250 um tiles, each with a buffer at the centre of its flops, and
buffered into a tree of at most eight loads a net.

Global route
------------

Signals and the trees are routed on Metal2 to Metal5 over the cells' Metal1 pins, with capacity cuts of 0.65,
0.5, 0.15 and 0.15 on Metal2 to Metal5. The keep-out's blockage on Metal1 to Metal4 holds, and the stage stops
if a route guide enters it beyond the routing cell at its edge. The SPI and interrupt pads that face the keep-out
cross it on Metal5. After the first route the stage repairs slew, setup and hold on the routes' parasitics and
routes again.

The partition's abstract carries no antenna values, so before the second route a diode is placed beside each of
its signal inputs and beside each gate that its outputs drive. After the second route, antenna repair adds diodes
wherever a net comes within 30% of the rules' ratios.

Detailed route and layout
-------------------------

The detailed route starts only from a global route whose overflow stays within 200 tracks of the cut capacity,
with free real tracks on every edge, and whose setup and hold are no worse than -0.1 and -0.05 ns. The router
cures antenna faults with jumpers, and any net still over the rules gets diodes and one more route. Fill takes
plain cells only, since decap cells break Metal1 spacing against their neighbours' rails, and the keep-out, which
has no rows, takes none. The timing ECO repairs on extracted wires where hold or setup between registers misses, and writes the routed
database, DEF and netlist. The flow's extraction counts the stacked plates of each bond pad on its port net as
about 1.6 pF of wire, where sign-off counts about 0.24 pF, and the flow repairs the shift mode on placement
estimates. So sign-off extracts and times the routed layout, and a last ECO repairs on those parasitics, puts a
delay cell ahead of each pin that misses hold in the shift mode there, and writes the final layout. On the same
parasitics the flow clocks the clock gates later than sign-off does, so that ECO adds 0.45 ns of setup
uncertainty at the clock gates. Its hold repair aims at 0.05 ns, the margin kept for the metal fill's coupling,
and gives hold cells only to ends under it, since padding every end that met hold narrowly took the core over
its 53% (runs/release_01.rst). The partition's clock pin gets 0.02 ns more hold uncertainty, the most by which
``make view-match`` lets the partition's views read a pin better than flat timing of both netlists
(runs/release_04.rst).

The GDS holds the kit's cell, pad and bond pad layouts and the partition's own GDS, whose copies of the kit's
cells and vias replace those of the same name. Markers over the keep-out keep the kit's fill scripts out of it on
every layer. The kit's seal ring runs 32.2 to 36.4 um inside the die edge, and the metals are filled inside it by
the kit's script, without its Activ and GatPoly step.
