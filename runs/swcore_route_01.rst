swcore route 1: congestion at placement, detailed route, final layout
======================================================================

The partition of run ``swcore_cts_01`` overflowed at global route by 5,879 tracks against the cut capacity.
This run found the causes in the congestion report and the placement, changed the floorplan and placement,
and took the design through detailed routing to a final database, DEF, netlist and GDS. Timing is read with
propagated clocks at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, on the extracted wires after
detailed routing.

Causes
------

The congestion report was summed over 100 um squares and over the nets that cross each overflowed edge.
Two thirds of the overflow lay in the band between bank 3's pin edge and the filter ways, almost all of it
north-south. The cells there filled only 20% to 45% of the rows, so the wires were passing through. The
SRAMs block Metal1 to Metal4, so every north-south wire in the middle of the partition has to pass beside
the group of ways and link RAM, through a band of 205 um on either side. The nets that crossed the band most
often were bank 3's read data, the ingress word buffers on their way to the write multiplexer, and the
crossbar's read tags. Both the write multiplexer (512 inputs) and the distribution of bank read data to the
eight ports and the memory test (256 inputs each) converge on a small area, and the placer put that area in
the band.

Three more effects showed once the band was wider. The word buffer and egress data registers of a port
drifted towards the multiplexers, so that their 64 port wires crossed the partition, and from one placement
seed to the next the overflow then ranged from 735 to 9,290 tracks. The buffer manager's channel between
the ways and the link RAM, like the filter channel, is a horizontal pipe whose wires can only leave at its
ends, since no vertical layer crosses an SRAM. The filter results reached the buffer manager around a way,
and both channel ends overflowed.

Changes
-------

The link RAM now lies below way 0, upright and with its pins facing the south band, so that the group is
420 um wide instead of 614 um and the buffer manager needs no channel. The filter channel is 100 um tall
instead of 60 um, and the group stands 100 um east of the centre, which leaves 401 um beside bank 3 and
202 um beside bank 1. Placement keeps each port's 128 word buffer and egress data registers within 100 um of
the port's pins, keeps cells 40 um clear of either side of each end of the filter channel, and gives the
first two levels of the write multiplexer and of the read data distribution 6 sites of padding on each side
(1,956 cells). The capacity cuts of global routing are now 0.5 on Metal2, 0.35 on Metal3 and 0.05 on Metal4
and Metal5.

The steps below were measured after the repair at global route and its incremental route, except where a
first route is named.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow (tracks)
   * - run ``swcore_cts_01``, cuts 0.65, 0.5, 0.15, 0.15
     - 5,879 (first route 6,483)
   * - link RAM above way 1, group 420 um wide
     - 3,288
   * - padding of the multiplexers' first level
     - 2,454
   * - link RAM below way 0 in its own channel, seeds 1 to 4
     - 792 to 2,482
   * - port registers held at their mouths
     - 1,993 to 2,135
   * - link RAM facing out, group 100 um east, filter channel 100 um, its ends clear
     - 732 and 823
   * - final placement, cuts as before, first route
     - 1,251
   * - final placement, new cuts
     - 13 (first route 13)

Soft blockages over the whole of both bands made it worse (7,858), because the banks' own interface logic
was pushed into the north and south bands. Routability-driven placement made each arrangement that it was tried on
worse (3,461 against 3,288, and 1,388 to 2,311 against about 850), as did a target density of 0.7 (3,126
against 795). Cuts of 0.5 and 0.35 on the original placement would have
left 1,759 tracks (run ``swcore_cts_01``).

None of these measures brought the overflow to zero. With the cuts left at 0.65, 0.5 and 0.15, the final
placement leaves 1,251 tracks over on 1,113 gcell edges. The new cuts leave 13 tracks on 13 edges, one track
each, around the corners of way 1 and the link RAM, in the band beside bank 3 and at the south edge. Every
one of those edges still has free tracks. The detailed route was started on that result and closed without a
marker.

.. figure:: swcore_route_01.png

   The final placement (``make swcore-picture``): the column of ways and link RAM east of the centre, and the
   port registers in their regions at the mouths.

The pin places of the hand-off views that the chip level is placed with are kept. The floorplan places the
pins from ``flow/swcore/pins.tcl``, which ``flow/swcore/record_pins.tcl`` wrote from those views' abstract.
The floorplan's core now stops one row (3.78 um) short of the top and bottom edges. On the first detailed
route, with the rails at the edges, the grid's via stacks on the outermost rails left 13 markers (shorts and
spacing) against the pins there. That
shortens the TopMetal1 supply pins by 3.78 um at each end, and it leaves the signal pins unchanged.

The port regions are taken off once placement is done. In the first sign-off run the region check failed on
a hold buffer of port 7, which repair had added to that port's group and placed where the regions of
ports 6 and 7 overlap. The regions only steer global placement, and the layout carries none.

Two more sign-off items of the first layouts were mended in the route stage. Every port that switches now
meets a buffer (771 inputs and 768 outputs), where 923 ports met logic directly. The flops without a reset
and the SRAMs' bit masks take a constant from tie cells through trees of ``sg13g2_buf_1`` and ``inv_1``,
which repair leaves alone because the nets hold a constant. At the slow corner 160 of their pins reached
1.67 ns of slew against the limit of 1.0 ns, so the 829 drivers of constant nets are set to size 4. Repair
also keeps 10% of the slew and load limits in hand, since sign-off's extraction read two nets at 1.06 ns at
the typical corner and one SRAM output at 65.9 fF against its 64 fF limit.

Detailed route
--------------

``make swcore-detail`` starts only when global routing leaves at most 20 tracks over the cut on edges that
keep free tracks, and when setup slack is at least -0.1 ns and hold at least -0.05 ns. The router ran 64
iterations at most with a limit of 2,700 s, and it took 7 s. Its own antenna repair added 7 diodes to the
4 of global routing, and ``check_antennas`` then found nothing. Plain fill cells (``sg13g2_fill_1`` to
``_8``, 46,463 of them) were placed after routing, without decap cells. ``make swcore-eco`` found no
violation on the extracted wires and wrote the final database unchanged. Its repair branch was tried on a
copy with the clock at 7.85 ns, where setup missed by 0.046 ns. It resized cells and added 96 hold buffers,
and left -0.015 ns with no router marker. ``make swcore-gds`` streams the final DEF with KLayout and merges the
kit's cell and SRAM layouts. The pin shapes come out on the kit's pin datatype (2) with their labels (25), so
no copy to another datatype is needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``swcore_cts_01``
     - This run
   * - overflow, cuts 0.65, 0.5, 0.15, 0.15 (tracks)
     - 5,879
     - 1,251 (first route)
   * - overflow, cuts 0.5, 0.35, 0.05, 0.05 (tracks)
     - -
     - 18
   * - setup, placement, ideal clocks (ns)
     - -0.050
     - -0.004
   * - setup, slow, global route (ns)
     - +0.236
     - +0.493
   * - hold, fast, global route (ns)
     - +0.038
     - +0.087
   * - setup, slow, extracted (ns)
     - -
     - +0.629
   * - hold, slow, extracted (ns)
     - -
     - +0.160
   * - setup, fast, extracted (ns)
     - -
     - +2.893
   * - hold, fast, extracted (ns)
     - -
     - +0.085
   * - recovery and removal, worst (ns)
     - -
     - +1.240, +0.182
   * - router markers after fill
     - -
     - 0
   * - wiring faults, antenna faults
     - -
     - 0, 0
   * - clock insertion and skew, slow (ns)
     - 1.495, 0.101
     - 1.571, 0.098
   * - SRAM clock offset, slow (ns)
     - 0.592
     - 0.698
   * - design area, macros included (um2)
     - 1,515,625
     - 1,527,840

Hold slacks into the SRAMs count the flow's 0.12 ns of hold uncertainty on their clock pins. The extraction
uses the platform's rules with one model for both corners, so sign-off's corner extraction is the reference.

Hand-off views
--------------

``make swcore-views`` now writes the views from the routed database when it is newer than the placement,
with the clock tree propagated and the wires extracted, one corner a session. Before routing it still uses
the placed design with ideal clocks. Against the views that the chip level had, the size and all 1,549 signal
pins are the same, and the two TopMetal1 supply pins are 3.78 um shorter at each end.

Failed, open and unchecked
--------------------------

Overflow against the original cuts was not brought to zero by placement, and the cuts were lowered. The
placement seed was chosen among nine draws (13 to 55 tracks over with the new cuts, before the regions
were taken off). The ECO stage's repair
branch has not run on this design, since nothing failed. The final netlist, with its 46,463 fill cells and
11 diodes, was proven equal to the RTL by the equivalence check with the settings of
``make swcore-route-eqcheck``, run by hand on ``final.v``, since no make target covers it yet. Sign-off is
recorded in run ``swcore_signoff_01``.
