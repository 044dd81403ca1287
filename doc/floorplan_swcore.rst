Switch core floorplan
=====================

The partition ``swcore`` is a square whose four frame buffer banks stand as a pinwheel around the
crossbar. Each bank strip turns its pin edge towards the centre, and the gap where one strip ends
beside the next forms a mouth through which two ports reach the crossbar. The SRAMs block Metal1 to
Metal4 and Metal5 runs horizontally, so every north-south wire passes a north or south mouth and
every east-west wire a west or east mouth. The floorplan script finds every macro by its master and
tells the banks and ways apart by the ``bank0`` to ``bank3`` and ``way0``, ``way1`` in their
hierarchical names.

Bank orientation
----------------

In the kit's LEF every signal pin of the three SRAMs lies on the bottom edge of the unrotated
outline (y = 0, Metal2), and the supplies ``VDD!``, ``VDDARRAY!`` and ``VSS!`` run upright on Metal4
over the whole height. The orientations below therefore turn each pin edge to the centre.

======  ===========  ===========  ==============================
Bank    Side         Orientation  Pin edge after placement
======  ===========  ===========  ==============================
0       north        R0           south
1       east         R270         west
2       south        MX           north
3       west         R90          east
======  ===========  ===========  ==============================

Each strip (784.48 x 191.34 um) lies along its side with one end in a corner of the partition, at an
edge margin of two rows (7.56 um). Bank 0 takes the north-west corner, bank 1 the north-east, bank 2
the south-east and bank 3 the south-west, so that each mouth opens onto one side.

Size
----

The side follows from area. Synthesis gives 24,237 cells, 6,739 of them registers, and 0.497 mm2 of
standard cells by the library's figures. Once every flop becomes its scan twin (``sg13g2_sdfrbpq_1``
is 63.5 um2 against 49.0 um2 for ``sg13g2_dfrbpq_1``) the cells cover 0.595 mm2 of cell outlines. The
clock tree and design repair add about 15%, which gives 0.685 mm2, and at 65% density that needs
1.053 mm2 of rows. The macros take 0.885 mm2 of the square with their 5 um keep-outs and the edge
margins outside the banks:

==================  =====  ===================  ==========
Macro               Count  Room each (um)       Room (um2)
==================  =====  ===================  ==========
frame buffer bank   4      797.04 x 203.90      650,066
filter way          2      426.64 x 201.34      171,799
link RAM            1      429.95 x 146.97       63,190
==================  =====  ===================  ==========

The square therefore needs 1.938 mm2, a side of 1392.3 um, which is rounded up to 1421.28 um, the
next multiple of 30.24 um (the least common multiple of the 0.48 um site and the 3.78 um row). The
outline is held at that value while the RTL settles, so the chip level keeps one plan, and the
floorplan script stops if the cells ever need more. The first plan of 1.1 to 1.3 mm assumed about a
third of the real cell count, and its mouth-bound side of 1179 um leaves 0.497 mm2 of rows for
0.595 mm2 of cells, so placement cannot start there. The figures of the derivation are
``cell_growth`` and ``logic_density`` in the block's setup, beside ``partition_side``.

Mouths
------

A mouth carries the boundary wires of its ports and of the control pins that enter beside them. It
must be at least the wire count over 60% of the routing tracks that cross it: Metal2 and Metal4 at a
0.48 um pitch for a mouth in the north or south side, Metal3 and Metal5 at 0.42 um for one in the west
or east side. A port has 182 boundary wires (90 ingress inputs, 10 ingress results, the egress request
and 81 egress outputs). The script counts the wires by querying the ports.

======  ======  =====  ==========================================  =========  ==========  =========
Mouth   Edge    Wires  Pins                                        Tracks/um  Least (um)  Track use
======  ======  =====  ==========================================  =========  ==========  =========
west    left    368    ports 0 and 1, ``scan_in``, ``scan_out``    4.76       128.8       18%
south   bottom  369    ports 2 and 3, resets, ``test_mode``,       4.17       147.6       21%
                       ``scan_en``, ``igr_ready``
east    right   364    ports 4 and 5                               4.76       127.4       18%
north   top     448    ports 6 and 7, ``clk_core``, ``reg_*``,     4.17       179.2       25%
                       ``bist_*``
======  ======  =====  ==========================================  =========  ==========  =========

With every strip anchored in a corner all four mouths have the same width, the side less two edge
margins and one bank strip: 1421.28 - 2 x 7.56 - 191.34 - 784.48 = 430.3 um. Area, not wiring, sets
that width, so each mouth uses between 18% and 25% of its tracks (last column).

Inside each mouth the pins of a port take a stretch of the edge in proportion to their number, in the
order of the table, with 5 um of overlap between neighbours. The register bus and the memory test
pins therefore sit at the east end of the north mouth, and ``clk_core`` just west of them. The pins were
placed so once, and the chip level is planned around them. ``flow/swcore/record_pins.tcl`` wrote their
places from the hand-off abstract into ``flow/swcore/pins.tcl``, and the floorplan places them from that
file whenever it exists, so that changes inside the partition leave them where they are.

Inner macros
------------

The two filter ways (416.64 x 191.34 um) and the link RAM (419.95 x 136.97 um) stand as one column, 420 um
wide, clear of all four mouths. Way 1 (R0) sits above way 0 (MX), so that their pins face each other across
a 100 um channel that holds the compare and way select. The link RAM (R0) sits under way 0, 10 um below it,
with its pins facing the south band, where the buffer manager lies. The column stands 100 um east of the
centre, which leaves a band of 401 um between it and bank 3 and of 202 um between it and bank 1, and of
about 190 um to banks 0 and 2.

Every north-south wire in the middle of the partition passes beside the column, since the SRAMs block
Metal1 to Metal4, while east-west wires can cross the SRAMs on Metal5. The column is therefore as narrow as
the ways allow. A channel between two SRAMs is a pipe whose wires leave only at its ends, so the link RAM
faces open rows rather than a second channel, and the filter channel is taller than its logic needs. The
band beside bank 3 gets the larger share, since it carries more north-south wires than the band beside
bank 1 (bank 3's read data and the word buffers of ports 0 to 3). Global routing measured each of these
choices (run ``swcore_route_01``).

Power
-----

Metal1 rails follow the rows and are joined to TopMetal1 straps at a 75.6 um pitch, which are also the
supply pins of the partition. The rows stop one row (3.78 um) short of the top and bottom edges, since the
via stacks on rails at the edge would touch the signal pins there. In the upright SRAMs (banks 0 and 2,
both filter ways and the link RAM) the Metal4 supply pins run north-south, and Metal5 straps at a 20 um
pitch cross them and join the TopMetal1 straps above. In the turned banks 1 and 3 the same pins run
east-west, along Metal5, so they are joined to the TopMetal1 straps directly by via stacks. The short pins at the pin
edge of banks 1 and 3 (38.8 um long) fall between two VDD straps, and the grid adds one VDD strap
through the span that they share (x = 1241.97 um for bank 1 and 179.61 um for bank 3). Signals route
on Metal2 to Metal5; Metal1 carries the rails and the cells' own pins. Placement keeps 5 um clear of
every macro.

The floorplan builds the grid that placement was tuned on, with Metal5 straps over the turned SRAMs
too, which join their pins only where a strap happens to lie on one. The placer reads the via stacks
of the joined grid on the signal layers, and with that grid in place at the floorplan every cell
moved. The placement stage therefore builds the grid again once the cells are placed, so that the
cells stay where they were and only the grid changes. Every one of the 1,072 supply pin shapes of the
seven SRAMs then holds a via of its net, where the earlier grid joined 720.

Scan
----

After the floorplan every flip-flop is replaced by its scan twin (``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1`` and so on) with its scan enable on ``scan_en``. After global placement the flops
are ordered in 40 um bands from south to north, each band walked in turn east and west, and the order
is cut into two chains of equal length: ``scan_in[0]`` to ``scan_out[0]`` through the southern half and
``scan_in[1]`` to ``scan_out[1]`` through the northern half. Design repair then builds the buffer tree
on ``scan_en`` (fanout 8 at most).

Placement
---------

Global placement is timing driven at a target density of 0.6, with the constraints of the functional
mode less the case analysis, so that scan paths are timed too. Three measures keep wires out of the bands
beside the column. The 128 word buffer and egress data registers of each port are held within 100 um of
the port's pins by a region, since a register that drifts towards the crossbar drags its 64 port wires
across the partition. The regions steer only this placement and are taken off after it, since later
repairs add their buffers to a region's group wherever they stand. Cells keep 40 um clear of either side of each end of the filter channel, through
which all of its wires leave. The first two levels of the write multiplexer (512 inputs) and of the
distribution of bank read data to the ports and the memory test (256 inputs each) get 6 sites of padding
on each side, which spreads the wires that converge on them. The placer's seed is the one of nine draws
that left the least overflow at global route. Design repair follows the chain
stitching and buffers the high-fanout nets (``scan_en``, the resets, the queue write selects). A
slew limit of 1.0 ns, well below the library's 2.5 ns, makes it buffer the long nets too, and the
outputs get 0.75 ns, since the chip level adds its own wire to the port unit. Timing
is read at the slow corner (1.08 V, 125 C) with 5% derates, 0.25 ns of setup uncertainty and ideal
clocks. Cells then fill 58.6% of the rows, repair buffers included.

The filter's lookup path is the tightest by design: the way SRAM's ``A_DOUT`` arrives 6.8 ns after the
clock, and the 16-bit compare, the way select and the result register share the remaining 1.2 ns.
The placer keeps that logic in the 100 um channel between the ways' pin edges, where the cells of
the worst lookup path lie within about 100 um of each other. When the clock tree is built, the clock pins of the seven SRAMs are to be fed 0.5 to
0.8 ns ahead of the register leaves, which returns that time to the read paths; their address and
data inputs have about 5 ns to give.

Clock tree
----------

``make swcore-cts`` builds the ``clk_core`` tree from the placed design. The sixteen clock pins of the
seven SRAMs (``A_CLK``, ``A_BIST_CLK``, and ``B_CLK``, ``B_BIST_CLK`` of the link RAM) are first moved
to a net of their own, so that the tree builder does not balance them against the registers. The
register tree is built with leaves of at most eight pins within 100 um, the kit's fanout limit, from
``sg13g2_buf_4``, ``_8`` and ``_16`` and with no skew on purpose, so that timing repair keeps it as
built. The SRAM branch splits from the port beside the register tree's root and gets a small tree of
its own.

The SRAM pins are to lead the mean of the register clock pins by 0.5 to 0.8 ns at the slow corner, with
0.65 ns as the aim. The script compares the two means and puts ``sg13g2_buf_2`` cells ahead of the root
of whichever branch is early until the offset is within 0.06 ns of the aim or has passed it, and it
stops if the offset lies outside the range. The constraints are then read again
with the tree built, so that the port budgets count from the mean register arrival. Setup and hold are
repaired with the slow and fast corners loaded, at a hold margin of 0.03 ns, and of 0.1 ns into the
SRAMs, whose clock pins carry 0.12 ns of hold uncertainty in the flow for that reason.

``scripts/clock_report.tcl`` measures the built tree. It fails on a tree net with more than eight
loads, on an SRAM clock pin that shares a register leaf net, and on an offset outside the range at the
slow corner.

Global route
------------

``make swcore-route`` routes the tree and the signals on Metal2 to Metal5 with the tracks of the
floorplan (0.48 um across, 0.42 um up). The capacity of Metal2 is cut by 0.5 and of Metal3 by 0.35, which
leaves room for the ways into the cell pins, and of Metal4 and Metal5, which reach no cell pin, by 0.05.
The stage records the overflow of the first route and of the incremental route after repair in
``route_overflow.rpt``. Timing is read on the global
routes' parasitics at both corners, repaired with the margins of the tree stage, and read again after
an incremental route. Before that repair every port that switches gets a buffer, and repair keeps 10% of
the slew and load limits in hand for sign-off's extraction. The trees that carry a tie cell's constant to
the unused resets of flops and the SRAMs' bit masks are left alone by repair, so their buffers and
inverters are set to size 4, which holds those nets under the slew limit. Antenna faults are then repaired with ``sg13g2_antennanp`` diodes at a ratio
margin of 30%.

Detailed route
--------------

``make swcore-detail`` starts from the global route only when it leaves at most 20 tracks over the cut
capacity, on gcell edges that still have free tracks, and when setup slack is at least -0.1 ns and hold
slack at least -0.05 ns. The router runs at most 64 iterations and stops after 2,700 s with its markers
left in the report. Antennas that it leaves get diodes and one more route. Plain fill cells
(``sg13g2_fill_1`` to ``_8``) follow, and no decap cells, which break the Metal1 spacing to their
neighbours' rails. ``make swcore-routed`` extracts the routed design and repairs setup and hold only where a
corner misses. Sign-off then extracts and times that layout (``signoff run`` with ``--only parasitics,slack``),
and ``make swcore-eco`` repairs on its parasitics, where its extraction breaks a slew or load limit that the
flow's does not, and where hold is under 0.05 ns, the margin kept for the metal fill's coupling. It writes
the final database, ``final.def`` and the final netlist, and ``make swcore-gds`` streams the DEF with KLayout and merges in the kit's cell and SRAM layouts. The pin
shapes come out on the kit's pin datatype with their labels.

Hand-off views
--------------

``make swcore-views`` writes the abstract LEF and a Liberty model at the slow, typical and fast corners,
each corner in a session of its own, because a model written with several corners loaded takes the slow
corner's clock-to-output. They come from the final layout, with the clock tree propagated and the wires
extracted, so that the chip level can balance its tree against the partition's insertion delay. The views are read with the
constraints of ``swcore_views.sdc``, which leave out the port drivers, because a model counts the clock
port's driver into every arc. The LEF keeps the signal pins on their mouths (Metal2 to Metal5) and the
supply pins on the TopMetal1 straps. ``make swcore-picture`` draws the placed design.

Checks
------

``make swcore-place`` ends with ``scripts/check_floorplan.tcl``, which holds the placed design to this
plan: a square of 1330 to 1460 um, the bank orientations and pin edges, each mouth between 180 and
470 um and under 60% of its tracks, the inner macros inside the crossbar area with the link RAM's
pins facing south, no cell over a macro, cells over at most 63% of the rows (the 65% aim less 2 points for the clock tree, whose 950 or so
buffers at a fanout of 8 take about 14,000 um2), the pins of
each mouth on their edge, supply pins on TopMetal1 and signal pins on Metal5 or below, both chains
complete and of equal length, and the ``scan_en`` tree. ``make swcore-check-floorplan-fault`` turns
bank 1 to R90 in a copy of the placed design and passes only if the check then fails. The placement
stage also stops on an SRAM supply pin shape without a via. ``make swcore-clock-report-fault`` passes
only if the clock report fails on the placed design, which has no tree, and on the built tree when an
offset of 0.7 to 0.8 ns is required. ``make swcore-route-equivalence`` proves the netlist after global
routing, with its tree, repairs and diodes, equal to the RTL. Placement and
each mode's constraint check also fail on an output without an output delay or an input without an
input delay.
