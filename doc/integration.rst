Integration
===========

The switch core partition ``swcore`` is hardened on its own and placed in the chip as a macro. It contains all
seven SRAMs and has one clock, ``clk_core``, so the chip level owns every clock-domain crossing, every pad and
every synchronizer. These notes cover how the two levels are joined.

Placement and pins
------------------

``swcore`` is a square of about 1.18 mm placed in R0 near the centre of the core, with its north-east corner kept
clear of the keep-out (Chip floorplan, section Partition). Its pins stand in the four mouths of the bank
pinwheel: ports 0 and 1 on the west side, 2 and 3 south, 4 and 5 east, 6 and 7 north, with ``clk_core``, the
register bus and the BIST pins in the north mouth (Switch core floorplan, section Mouths). Each port unit at the
chip level lies between its pads and the partition side that faces them, so every boundary wire runs straight
from the ring into its mouth.

Every partition input is captured by a register and every output is driven by one. A boundary wire therefore
gets most of a core period, and the partition's port budgets are set from the mean clock arrival at its
boundary registers. Ingress words may cross narrower than 64 bits, since a port needs one word every 75 cycles,
but the egress path keeps its full width because the six-cycle read pipeline has no spare stage.

Power
-----

The partition's supply pins are on TopMetal1, over its own Metal5 straps, and the chip's TopMetal2 straps reach
them through via stacks. The IR-drop budget is 1% inside the partition and 2% at the chip level, so the sum stays
within 3% per rail (Specification, section Power). The partition is checked for its 1% alone with its supply pins
as ideal sources, and the chip is checked with the partition's current drawn at those pins.

Clocks
------

``clk_core`` enters at the middle of the north row. The chip tree feeds the partition's clock pin in its north
mouth and the chip's own core registers, and it is balanced to the partition's insertion delay, which the
partition's timing view reports. The boundary registers on both sides then see the same clock within the skew of
the two trees. ``clk_ref`` and ``spi_sck`` never enter the partition. In the shift mode the chip's test clock
multiplexers clock the ``clk_ref`` and ``spi_sck`` registers from ``clk_core``.

Resets
------

The partition has two reset inputs, both already synchronized to ``clk_core`` at the chip level.
``rst_core_n`` is the chip reset and clears the BIST controller and the register interface. ``rst_switch_n`` is
the core switching reset and clears the buffer manager, the crossbar and the filter. After each release of
``rst_switch_n`` the filter clears its table and ``igr_ready`` stays low until the clear is done, so the port
units hold their frames off. In ``test_mode`` the chip's reset synchronizers are bypassed and both inputs follow
``rst_n`` from the pin.

Scan
----

The design has two scan chains of equal length. Each chain runs through a segment inside the partition, which
is stitched by location after placement and joined to the chip's segment at ``scan_in[1:0]`` and
``scan_out[1:0]`` of the partition. The RTL ties the partition's scan outputs low, and scan insertion wires them.
No chain ends on the first stage of a synchronizer. ``scan_en`` reaches both levels through a buffer tree, and the
partition builds its own tree behind its ``scan_en`` pin.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Partition ``swcore``
     - Chip ``bombarral``
   * - GDS
     - routed layout merged with the SRAM layouts
     - the chip with seal ring and fill
   * - LEF
     - abstract: outline, pins, Metal1 to Metal5 blockage, TopMetal1 supply pins
     - not needed
   * - Liberty
     - timing view of the boundary registers, slow and fast corners
     - not needed
   * - netlist
     - routed Verilog with the SRAMs as cells
     - routed Verilog with ``swcore`` and the pads as cells
   * - SPEF
     - extracted parasitics, slow and fast corners
     - extracted parasitics of the chip level
   * - SDC
     - constraints by mode: ``func``, ``shift``, ``bist``
     - constraints by mode and the board timing

The chip level reads the partition's LEF and Liberty views, never its netlist, and the flat timing of the two
levels together uses both netlists and both SPEF files. Until the partition's flow writes its views, the chip
uses a stand-in of the same outline and pins.
