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

Mouths
------

A mouth carries the boundary wires of its ports and of the control pins that enter beside them. Its
width is the wire count over 60% of the routing tracks that cross it: Metal2 and Metal4 at a 0.48 um
pitch for a mouth in the north or south side, Metal3 and Metal5 at 0.42 um for one in the west or east
side. A port has 181 boundary wires (90 ingress inputs, 10 ingress results, the egress request and 80
egress outputs). The script counts the wires by querying the ports.

======  ======  =====  ======================================  ==========  ==============
Mouth   Edge    Wires  Pins                                    Tracks/um   Width (um)
======  ======  =====  ======================================  ==========  ==============
west    left    366    ports 0 and 1, ``scan_in``, ``scan_out``  4.76        128.1
south   bottom  367    ports 2 and 3, resets, ``test_mode``,     4.17        146.8
                       ``scan_en``, ``igr_ready``
east    right   362    ports 4 and 5                           4.76        126.7
north   top     444    ports 6 and 7, ``clk_core``, ``reg_*``,   4.17        177.6
                       ``bist_*``
======  ======  =====  ======================================  ==========  ==============

With every strip anchored in a corner all four mouths have the same width, so the north mouth sets
it at 178 um. The side is then 2 x 7.56 + 191.34 + 784.48 + 178 = 1169 um, rounded up to 1179.36 um,
the next multiple of 30.24 um (the least common multiple of the 0.48 um site and the 3.78 um row). The
rounding widens each mouth to about 187 um. The north mouth is wider than the 100 to 150 um first
planned because the register bus enters there beside two ports.

Inside each mouth the pins of a port take a stretch of the edge in proportion to their number, in the
order of the table, with 5 um of overlap between neighbours. The register bus and the memory test
pins therefore sit at the east end of the north mouth, and ``clk_core`` just west of them.

Inner macros
------------

The two filter ways (416.64 x 191.34 um) and the link RAM (419.95 x 136.97 um) lie as one group at the
centre of the crossbar area, clear of all four mouths. Way 1 (R0) sits above way 0 (MX), so that their
pins face each other across a 60 um channel that holds the compare and way select. The link RAM
stands upright (R270) east of the ways, its pins facing west across a 60 um channel that holds the
buffer manager. Between the group and the bank faces a band of about 80 um (east and west) and
165 um (north and south) remains for the bank registers and the crossbar.

Power
-----

Metal1 rails follow the rows and are joined to TopMetal1 straps at a 75.6 um pitch, which are also the
supply pins of the partition. Metal5 straps at a 20 um pitch cross the Metal4 supply pins of every
SRAM and join the TopMetal1 straps above. Signals route on Metal2 to Metal5; Metal1 carries the rails
and the cells' own pins. Placement keeps 5 um clear of every macro.

Scan
----

After the floorplan every flip-flop is replaced by its scan twin (``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1`` and so on) with its scan enable on ``scan_en``. After global placement the flops
are ordered in 40 um bands from south to north, each band walked in turn east and west, and the order
is cut into two chains of equal length: ``scan_in[0]`` to ``scan_out[0]`` through the southern half and
``scan_in[1]`` to ``scan_out[1]`` through the northern half. Design repair then builds the buffer tree
on ``scan_en`` (fanout 8 at most).

Checks
------

``make swcore-place`` ends with ``scripts/check_floorplan.tcl``, which holds the placed design to this
plan: a square of 1.1 to 1.3 mm, the bank orientations and pin edges, each mouth between 100 and
200 um and under 60% of its tracks, the inner macros inside the crossbar area, no cell over a macro,
the pins of each mouth on their edge, supply pins on TopMetal1 and signal pins on Metal5 or below,
both chains complete and of equal length, and the ``scan_en`` tree. ``make swcore-check-floorplan-fault``
turns bank 1 to R90 in a copy of the placed design and passes only if the check then fails.
