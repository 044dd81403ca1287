swcore clock tree 1: SRAM clock offset, joined macro grid, global route
=========================================================================

The placed partition of run 2 was taken through a designed clock tree and global routing. Timing is read
with propagated clocks at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners in one session, on
placement estimates after the tree and on the global routes' parasitics after routing.

Clock tree
----------

The filter's lookup paths missed by 0.050 ns with ideal clocks because the way SRAM's read data arrives
6.73 ns after the clock. The sixteen SRAM clock pins were therefore moved to a branch of their own before
the tree was built, and the register tree was built with leaves of at most eight pins within 100 um and no
skew on purpose. Measured against the register mean at the slow corner, the SRAM branch led by 0.745 ns as
built. One ``sg13g2_buf_2`` ahead of the SRAM branch's root brought that to 0.592 ns, within 0.06 ns of the
0.65 ns aim. The clock report of the finished stage:

.. code-block:: text

   tree nets 1576, largest fanout 8
   6739 register clock pins, 16 SRAM clock pins
   corner  insertion   earliest     latest       skew sram_first  sram_last     offset
   slow        1.495      1.453      1.554      0.101      0.899      0.905      0.592
   fast        0.726      0.695      0.774      0.079      0.447      0.467      0.267

Insertion is the mean arrival at the register clock pins, midway between early and late, and skew is the
spread of those arrivals. The tree holds 1,230 buffers (691 ``sg13g2_buf_4``, 165 ``_8``, 373 ``_16`` and
the delay cell), about 30,900 um2, twice the 14,000 um2 that the floorplan set aside for it. The offset
scales with the corner and is 0.267 ns at the fast corner. ``report_clock_skew`` counts the SRAM pins as
sinks and gives 1.013 ns of setup skew at the slow corner, most of it the designed offset.

After the constraints were read again with the tree built, setup repair found no violation but resized
3,714 cells and exchanged 1,717 buffers for 839, and hold repair added 100 buffers at a margin of 0.03 ns
(0.1 ns into the SRAMs). The tree itself was left as built. The filter's worst lookup path,
``u_filter.result_fields[2]``, now meets with 0.482 ns to spare.

Global route
------------

Signals and the tree were routed on Metal2 to Metal5 with capacity cuts of 0.65, 0.5, 0.15 and 0.15. On the
first route the fast corner missed hold by 0.154 ns over many paths (total -1.570 ns), as the routed clock
wires spread the leaves further than the estimates did. Repair on the routes' parasitics added 190 buffers
for slew and capacitance, 434 buffers in setup repair (which found no violation), 851 hold buffers and 10
more buffers for slew, and an incremental route followed.
Antenna repair then left no fault by ``check_antennas``. The routed netlist is equal to the RTL by the
equivalence check (``make swcore-route-eqcheck``).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          104596         71853           68.70%             0 /  7 / 4869
   Metal3          182969        119909           65.54%             4 /  0 / 450
   Metal4          303792        160991           52.99%             0 /  3 / 991
   Metal5          483688        156035           32.26%             2 /  0 / 173
   Total          1075045        508788           47.33%             6 / 10 / 6483

After the incremental route 3,532 gcell edges exceed the cut capacity by 5,879 tracks in all. The overflow
is against the cut capacity only, and no gcell edge uses more tracks than it has. Two thirds of it (3,977
tracks, by the router's congestion report) lies in the band between bank 3's pin edge
and the filter ways (x = 200 to 400 um, y = 400 to 1,000 um), mostly on Metal2 in the north-south
direction, and another 691 in the buffer manager's channel between the ways and the link RAM. The router
draws no picture here, so the overflow report stands for the congestion map. In exploratory routes without
timing, cuts of 0.5 and 0.4 on Metal2 and Metal3 left 1,759 tracks over, and 0.3 on both left 907.

Power grid
----------

The warning of four spots without a via between Metal4 and Metal5 understated the fault. A check of every
supply pin shape of the seven SRAMs found 352 of 1,072 without a via, all on banks 1 and 3 and the link
RAM, whose turned Metal4 pins run along the Metal5 straps and meet one only by chance.
``check_power_grid`` passed that grid, since each pin still had some shape joined. The turned SRAMs now
join the TopMetal1 straps through via stacks. That left 128 short pins at the pin edges of banks 1 and 3
between two VDD straps, and one more VDD strap for each bank crosses them. Every shape now holds a via,
and both supply nets pass ``check_power_grid``.

Built at the floorplan, the joined grid moved every cell, since the placer reads its via stacks on the
signal layers (worst setup slack -0.031 ns instead of -0.050 ns). The floorplan therefore keeps the earlier
grid, and the placement stage builds the joined grid once the cells are placed. The placed DEF of run 2
and the new one have the same components, and they differ only in the grid and the supply pins.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (run 2)
     - After the tree
     - First global route
     - Global route, repaired
   * - setup, slow (ns)
     - -0.050 (ideal clocks)
     - +0.482
     - +0.626
     - +0.236 (reset recovery; clk_core +0.626)
   * - hold, slow (ns)
     - -
     - +0.105
     - -0.080
     - +0.117
   * - setup, fast (ns)
     - -
     - +2.800
     - +2.830
     - +2.669
   * - hold, fast (ns)
     - -
     - +0.046
     - -0.154
     - +0.038
   * - total negative slack, setup and hold (ns)
     - -0.077, -
     - 0, 0
     - 0, -1.570
     - 0, 0
   * - overflow (tracks over the cut capacity)
     - -
     - -
     - 6,483
     - 5,879
   * - SRAM supply shapes with a via
     - 720 of 1,072
     - 1,072 of 1,072
     - 1,072 of 1,072
     - 1,072 of 1,072
   * - design area, macros included (um2)
     - 1,477,053
     - 1,502,836
     - -
     - 1,515,625
   * - rows filled by cells
     - 58.6%
     - about 60.9%
     - -
     - about 62.0%

Hold slacks into the SRAMs are counted with the flow's 0.12 ns of hold uncertainty on their clock pins. The
row fill after the tree and after routing is worked out from the design area, less 817,369 um2 of SRAMs,
over the rows that give 58.6% after placement.

Failed, open and unchecked
--------------------------

The first clock report counted the SRAMs among the registers, since the timer lists them as registers
and the instance property meant to exclude macros did not, and it failed on shared leaf nets. Macros are
now told apart by their master. ``make swcore-clock-report-fault`` shows the report failing on the placed
design, which has no tree, and on the built tree when an offset of 0.7 to 0.8 ns is required. The
placement stage's supply shape check failed on the earlier grid with 352 shapes.

Not run or not checked: detailed routing, extraction and every sign-off item after the early run (the
partition's sign-off configuration reads a final DEF that this run does not write), static IR drop with
the new straps, the spacing rules of the two added straps (about 4.2 um and 8.2 um from the nearest VSS
strap), the clock slew and port skew limits of the sign-off, and antennas beyond ``check_antennas`` on
global routes. The hand-off views are still written from the placed design with ideal clocks. The congestion
in the band beside bank 3 is open and can only be eased at placement.
