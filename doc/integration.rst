Integration
===========

The switch core partition ``swcore`` is hardened on its own and placed in the chip as a macro. It contains all
seven SRAMs and has one clock, ``clk_core``, so the chip level owns every clock-domain crossing, every pad and
every synchronizer. These notes cover how the two levels are joined.

Placement and pins
------------------

``swcore`` is a square of 1,421.28 um. In the chip's final DEF the instance ``u_swcore`` is FIXED in R0 (DEF
orientation N) with its lower-left corner at (725.28, 725.76) um, so it spans to (2146.56, 2147.04) um and its
north-east corner stays clear of the keep-out (Chip floorplan, section Partition). Its signal pins stand in the
four mouths of the bank pinwheel (Switch core floorplan, section Mouths). Each port unit at the chip level lies
between its pads and the partition side that faces them, so every boundary wire runs straight from the ring
into its mouth.

.. list-table::
   :header-rows: 1

   * - Mouth
     - Pins
     - Span in the chip (um)
     - Layers
     - Pin groups
   * - west
     - 368
     - y = 1,552.74 to 1,940.82
     - Metal3, Metal5
     - ports 0 and 1, ``scan_in[1:0]``, ``scan_out[1:0]``
   * - south
     - 369
     - x = 965.28 to 1,354.08
     - Metal2, Metal4
     - ports 2 and 3, ``rst_core_n``, ``rst_switch_n``, ``test_mode``, ``scan_en``, ``igr_ready``
   * - east
     - 364
     - y = 929.46 to 1,354.92
     - Metal3, Metal5
     - ports 4 and 5
   * - north
     - 448
     - x = 1,517.76 to 1,939.68
     - Metal2, Metal4
     - ports 6 and 7, ``clk_core`` at (1,862.40, 2,147.04), ``reg_*``, ``bist_*``

The figures are read from the final DEFs of both levels by ``make doc-partition-pins`` (run
``bombarral_signoff_08`` for the chip, ``swcore_signoff_10`` for the partition). A span runs from the first to
the last pin centre of the mouth, and the 1,549 signal pins are all on Metal5 or below. The supply pins are the
TopMetal1 straps over the whole partition (section Power).

Every partition input is captured by a register and every output is driven by one. A boundary wire therefore
gets most of a core period. Ingress words may cross narrower than 64 bits, since a port needs one word every 75
cycles, but the egress path keeps its full width because the six-cycle read pipeline has no spare stage.

Boundary budgets
----------------

The partition's constraints time every port from the mean clock arrival at its own registers, and give the
chip level a fixed share of each period outside the pins. The period and the uncertainties are those of the
Specification, section Clocks and modes, and the derates are 5% early and late on cells and wires.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``, ``bist`` (8.51 ns)
     - ``func``, ``bist``, 125 MHz grade (8.0 ns)
     - ``shift`` (40 ns)
   * - input delay, max (0.45 of the period)
     - 3.83 ns
     - 3.6 ns
     - 18.0 ns
   * - input delay, min
     - 0.1 ns
     - 0.1 ns
     - 0.1 ns
   * - output delay, max (0.45 of the period)
     - 3.83 ns
     - 3.6 ns
     - 18.0 ns
   * - output delay, min
     - 0.0 ns
     - 0.0 ns
     - 0.0 ns
   * - setup and hold uncertainty of ``clk_core``
     - 0.25, 0.05 ns
     - 0.25, 0.05 ns
     - 0.25, 0.05 ns
   * - input driver, output load
     - ``sg13g2_buf_4``, 0.02 pF
     - ``sg13g2_buf_4``, 0.02 pF
     - ``sg13g2_buf_4``, 0.02 pF
   * - transition limit at the outputs, elsewhere
     - 0.75 ns, 1.0 ns
     - 0.75 ns, 1.0 ns
     - 0.75 ns, 1.0 ns

The budgets apply to every signal port but ``clk_core``: the resets, ``test_mode``, ``scan_en``, the scan pins,
the ingress and egress ports, the register bus and the memory test pins. ``test_mode`` and ``scan_en`` are held
at 0 in ``func`` and ``bist``. ``test_mode`` has no load inside the partition, since every clock gate takes
``scan_en`` on its test enable: its pin stays in the LEF with its shape, the chip still drives it, and the
partition's constraints hold only ``scan_en``. The timing views are written from the same
constraints without the input driver, since a model would count the driver into every arc. The chip's sign-off
times each boundary path through these views, that is against the partition's own paths behind its pins, so the
budgets bind the partition's sign-off and the chip is held to what the views report.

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
partition's slow timing view gives as that of its latest register, 1.662 ns. ``clk_ref`` and ``spi_sck`` never
enter the partition. In the shift mode the chip's test clock multiplexers clock the ``clk_ref`` and ``spi_sck``
registers from ``clk_core``.

Insertion delays of the final layout in the ``func`` mode, from each clock's pad, as the mean arrival with its
earliest and latest:

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Count
     - Slow (ns)
     - Fast (ns)
   * - ``clk_core``, partition clock pin ``u_swcore/clk_core``
     - 1
     - 3.730
     - 1.581
   * - ``clk_core``, inside the partition from its pin to its registers
     - 6,731
     - 1.574 (1.460 to 1.662)
     - 0.684 (0.633 to 0.724)
   * - ``clk_core``, inside the partition from its pin to the SRAM clock pins
     - 16
     - 0.912 (0.898 to 0.924)
     - 0.423 (0.417 to 0.430)
   * - ``clk_core``, chip registers
     - 7,662
     - 5.305 (4.831 to 5.624)
     - 2.247 (2.039 to 2.399)
   * - ``clk_core``, interrupt register on the early trunk
     - 1
     - 1.941
     - 0.818
   * - ``clk_ref``, chip registers
     - 939
     - 4.002 (3.598 to 4.259)
     - 1.680 (1.512 to 1.792)

The figures come from ``make doc-clock-insertion``, which reads the final database of each level with the
kit's Liberty of one corner in each session and sign-off's parasitics of run ``bombarral_signoff_08`` (chip)
and run ``swcore_signoff_10`` (partition). Inside the partition the tree is timed from an ideal edge at its pin.

On sign-off's parasitics the chip's registers come 1.575 ns after the partition's pin at the slow corner and
0.666 ns at the fast one. The partition's registers, 1.574 ns and 0.684 ns after the pin on average, are
therefore level with the mean of the chip's registers at the slow corner and 0.018 ns later at the fast one,
and the views carry that skew into the chip's timing of every boundary path. The interrupt register is clocked
3.4 ns ahead of the others at the slow corner (Chip floorplan, section Clocks).

The partition's views are written from sign-off's extraction of its final layout, one corner a session, so the
chip's sign-off reads each partition pin as flat timing of both netlists does, within 0.02 ns either way
(``make view-match``, runs/release_04.rst). What remains is the views' lumped load at each pin. The chip's last
ECO gives the partition's clock pin those 0.02 ns more hold uncertainty. The views' setup and recovery checks on
``rst_core_n`` and ``rst_switch_n`` carry the partition's inner clock latency, because in the shift mode the chip
bounds ``rst_n`` by ``set_max_delay -ignore_clock_latency`` all the way to the partition's registers. In func and
bist the views therefore read those two pins about 1.4 ns pessimistic at the slow corner.

The 125 MHz grade has views of its own, written in the same way from sign-off's extraction of the grade's
final partition (``build/swcore_125/views``, packed by ``make handoff-125``). Its partition and chip trees are
built by the same stages, so the insertion delays differ from the release's by the placement alone:

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Slow (ns)
     - Fast (ns)
   * - ``clk_core``, partition clock pin ``u_swcore/clk_core``
     - 3.648
     - 1.550
   * - ``clk_core``, inside the partition from its pin to its registers
     - 1.615 (1.549 to 1.692)
     - 0.717 (0.685 to 0.765)
   * - ``clk_core``, inside the partition from its pin to the SRAM clock pins
     - 0.667 (0.654 to 0.675)
     - 0.318 (0.313 to 0.325)
   * - ``clk_core``, chip registers
     - 5.304 (4.868 to 5.648)
     - 2.248 (2.048 to 2.405)
   * - ``clk_core``, interrupt register on the early trunk
     - 1.979
     - 0.828
   * - ``clk_ref``, chip registers
     - 4.017 (3.615 to 4.321)
     - 1.686 (1.518 to 1.800)

The figures come from ``make grade125-doc-figures`` on the grade's final layouts with sign-off's parasitics of
runs ``bombarral_125_signoff_04`` and ``swcore_125_signoff_03`` (run record release_10). The way SRAMs' clock
pins lead the partition's registers by 0.948 ns at the slow corner on sign-off's parasitics, where the clock
stage aimed at 0.85 ns on its own estimate. The grade's partition view gives its insertion delay as that of its
latest register, 1.692 ns, and on sign-off's parasitics the chip's registers come 1.656 ns after the partition's
pin at the slow corner and 0.698 ns at the fast one.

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
partition builds its own tree behind its ``scan_en`` pin. Since ECO 1 ``scan_en`` is also the test enable of every
clock gate. In the partition the former ``test_mode`` tree hangs on the ``scan_en`` pin's net beside the scan
tree, so the pin's load grows by one ``sg13g2_buf_2`` input. In ``shift`` the chip times ``scan_en`` at each gate's
test enable against the gate's clock, at the chip level and through the partition's view.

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
     - timing view of the boundary registers, slow, typical and fast corners
     - not needed
   * - DEF
     - not needed
     - the final layout
   * - netlist
     - routed Verilog with the SRAMs as cells
     - routed Verilog with ``swcore`` and the pads as cells
   * - SPEF
     - sign-off's extracted parasitics, slow, typical and fast corners
     - sign-off's extracted parasitics of the chip level, the same corners
   * - SDC
     - constraints by mode: ``func``, ``shift``, ``bist``
     - constraints by mode and the board timing

The chip level reads the partition's LEF and Liberty views, never its netlist, and the flat timing of the two
levels together uses both netlists and both SPEF files. The final chip layout was built on the views of the
partition's final layout, written from sign-off's parasitics of that layout, one corner a session. The files
that leave the project are listed in the Hand-off notes.
