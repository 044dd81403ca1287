swcore placement 1: partition too small
=======================================

The first placement of the partition's real RTL (24,254 cells, 6,657 registers) in the planned 1.18 mm square
stopped in global placement:

.. code-block:: text

   [INFO GPL-0018] Movable instances area:     583247.978 um^2
   [INFO GPL-0019] Utilization:                   117.345 %
   [ERROR GPL-0301] Utilization 117.345 % exceeds 100% in region top-level.

The plan sized the partition for an estimate of 8,000 cells. The descriptor queues alone hold 2,816 registers,
because the buffer budget asks for 22 priority and 18 bulk slots for each egress port, and the scan flop is 63.5
um2 against 49 for the plain flop. The partition was resized from the cell area after scan, with 15% for the
clock tree and repair, at 65% row density beside the seven SRAMs and their halos. That gives a least side of
1,392 um, rounded up to 1,421.28 um on the 30.24 um grid (run swcore_place_02).

Nothing past global placement was reached, so no slack was read.
