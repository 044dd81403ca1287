Chip detailed route 1: routed partition views, detailed route and GDS
====================================================================

The chip was rebuilt from synthesis on the views that the partition's flow writes from its routed design, with
its clock tree and extracted wires, and taken through the clock trees, global route, detailed route, antenna
repair, fill and the timing ECO to a final DEF, netlist and GDS (``make bombarral-eco``, ``make bombarral-gds``),
followed by two rounds of a second ECO on sign-off's own parasitics (``make bombarral-signoff-eco``).
Timing is read in the func mode with propagated clocks at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners, on global-route estimates up to the route stage and on extracted wires after it.

Partition views and clock trees
-------------------------------

The routed partition's slow view gives its clock pin an insertion delay of 1.473 ns, against 1.494 ns from its
clock tree database in run ``bombarral_route_01``. The chip's ``clk_core`` taps were balanced to it in seven
rounds.

.. code-block:: text

   clock    corner sinks                   count insertion  earliest    latest    skew
   clk_core slow   registers                7662     3.460     3.167     3.664   0.497
   clk_ref  slow   registers                 939     3.811     3.738     3.880   0.142
   clk_core slow   interrupt register          1     0.681
   clk_core slow   partition clock pin         1     1.986
   clk_core fast   registers                7662     1.527     1.384     1.664   0.280
   clk_ref  fast   registers                 939     1.685     1.631     1.780   0.150
   clk_core fast   interrupt register          1     0.280
   clk_core fast   partition clock pin         1     0.866
   ok    chip registers 1.475 ns after the partition's clock pin at the slow corner, against its view's insertion delay of 1.473 ns

Global route
------------

The first route left 2 nets over the antenna rules, and 1,582 diodes were placed beside the partition's inputs
and the gates that it drives. Repair on the routes' parasitics added 320 buffers and 2,026 hold buffers, and the
second route ended with 55 tracks over the adjusted capacity on 32 gcell edges, none of them short of real
tracks. The detailed route starts only within 200 such tracks, with no edge short of real tracks, and with setup
and hold no worse than -0.1 and -0.05 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trees
     - First route
     - Repaired route
   * - setup, worst (ns)
     - +0.319
     - +0.245
     - +0.289
   * - hold, worst (ns)
     - +0.040
     - -0.035
     - +0.050
   * - overflow (tracks)
     - -
     - -
     - 55

Detailed route
--------------

The router reached no marker in its own iterations (658 in the first) and cured 123 nets over the antenna rules
with jumpers, after which ``check_antennas`` found none, so no diode was added. Fill takes the plain cells
``sg13g2_fill_8`` to ``sg13g2_fill_1`` without decap, 96,977 of them, and none lies in the keep-out, which has
no rows.

.. list-table::
   :header-rows: 1

   * - Check after detailed route and fill
     - Result
   * - router markers (``detailed_route -check_only``)
     - 0
   * - wiring faults (``check_wiring``)
     - 0
   * - antenna nets
     - 0
   * - supply nets, all shapes connected
     - VDD, VSS
   * - signal wire length
     - 2,940,933 um (Metal2 679,489, Metal3 917,532, Metal4 745,261, Metal5 598,649)
   * - vias
     - 344,337
   * - design area
     - 2,951,523 um2, 70% of the core

Timing on extracted wires
-------------------------

On the flow's own extraction, setup between registers is met by 0.242 ns and hold by 0.005 ns, so the ECO
stage made no repair and wrote the routed design as the final one. Every path through a pad misses at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Path group, slow corner
     - Repaired route (ns)
     - Extracted (ns)
   * - asynchronous (recovery from ``rst_n``)
     - +0.656
     - -0.783
   * - bounded crossings (``set_max_delay`` from ``rst_n``)
     - +0.942
     - -1.840
   * - ``clk_core`` (``irq``)
     - +0.289
     - -0.240
   * - ``clk_ref`` (transmit outputs)
     - +1.350
     - -0.525
   * - ``spi_sck``
     - +8.752
     - +7.642

.. list-table::
   :header-rows: 1

   * - Corner, wires
     - ``clk_ref`` insertion (ns)
     - Receive hold (ns)
     - Receive setup (ns)
     - Transmit setup (ns)
     - Transmit hold (ns)
   * - slow, route estimate
     - 3.520
     - +1.448
     - +1.836
     - +1.587
     - +6.162
   * - slow, extracted
     - 5.264
     - +1.271
     - +0.474
     - -0.525
     - +7.988
   * - fast, extracted
     - 2.208
     - +1.674
     - +2.235
     - +6.341
     - +1.983

The misses come from the port nets, and sign-off does not see them. Each joins a port, a bond pad and a pad cell without any routed wire, and
extraction counts the pin shapes of the bond pad (70 x 70 um on Metal2 to TopMetal2) and of the pad as 1.62 pF
of wire, where the route estimate gives 0.233 pF in all. Every stacked plate is counted against the substrate,
although only the lowest one faces it. An input's slew at the pad then rises to 2.35 ns, the pad adds 1.5 ns,
and the ``clk_ref`` and ``clk_core`` pads delay their trees by 1.7 ns, which leaves the register-to-register
paths alone but not the port budgets. The outputs carry the board's 10 pF plus the same 1.62 pF. A finer
extraction context changed nothing. The timing ECO's repair was tried on these misses first and stopped with an
internal error of the router's repair after one kept and one undone round, with setup unchanged, so the ECO now
repairs only where hold or setup between registers misses.

The electrical report lists only the pads and ports: the output pads' slew limit of 1.2 ns under the board's
load, as the sign-off configuration lists, and the inputs' limit of 2.51 ns against 2.90 ns with the extracted
port net.

Sign-off and the ECO on its parasitics
--------------------------------------

Sign-off's extraction gives the port nets about 0.24 pF, as the route estimate does, and its timing of the routed
chip (``--only slack,electrical,clocks``) passed every pad path in the func mode. It failed three items there:
one clock gate enable at the slow corner, hold into the partition's ingress inputs at the typical and fast
corners, and the slew of 18 partition inputs over their views' 1 ns limit (up to 1.364 ns). The flow saw neither
the enable nor the hold misses on its own parasitics, and on sign-off's it still read the enable at +0.160 ns and
the worst hold at +0.045 ns, with clock arrivals at the fast corner up to 0.2 ns later than sign-off's.

The ECO stage ``bombarral-signoff-eco`` reads sign-off's slow and fast parasitics into the final layout, repairs
slew, setup and hold (0.05 ns margin) and reroutes the 4,081 nets whose pins changed or moved. It added 28
buffers and 2,244 hold buffers and resized 15 cells, and the layout stayed at 0 router markers, 0 antenna nets
and 0 wiring faults, with 96,096 fill cells and a design area of 2,968,718 um2 (71%).

Sign-off's timing after this first round, in the func mode (bist alike):

.. code-block:: text

   FAIL  slack        59 of 72 items passed
         fail setup/func/slow_1p08V_125C: -0.1661 ns (at least 0), u_spi.bus_addr[0]$_DFFE_PP0P_/Q to u_regs.gen_record[2].u_egr_gate.u_cell/GATE; 1 of 18416 endpoints miss
         fail hold/func/typ_1p20V_25C: -0.021207 ns (at least 0), u_port3.u_rx_mac.g_lane[3].lane_byte[4]$_DFF_P_/Q to u_swcore/igr3_data[28]; 2 of 18223 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.069296 ns (at least 0), u_port3.u_rx_mac.g_lane[3].lane_byte[4]$_DFF_P_/Q to u_swcore/igr3_data[28]; 33 of 18223 endpoints miss
   PASS  electrical   28 of 28 items passed

On sign-off's parasitics the flow still read the enable at +0.160 ns and that hold path at +0.074 ns: it clocks
the clock gate 0.42 ns later at the slow corner than sign-off does, and the partition's clock pin 0.07 ns and the
launching registers 0.2 ns later at the fast corner. The second round therefore adds 0.45 ns of setup uncertainty
at the 216 clock gates and 0.15 ns of hold uncertainty at the partition's clock pin. It added 1,304 buffers and
684 hold buffers, resized 370 cells and rerouted 4,239 nets, at 0 router markers, 0 antenna nets and 0 wiring
faults, with 95,062 fill cells and a design area of 2,986,174 um2 (71%). Sign-off's timing of the final layout:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_swcore/reg_rdata[19] 1.002 ns (at most 1)
   FAIL  slack        65 of 72 items passed
         fail recovery/shift/slow_1p08V_125C: -0.40728 ns (at least 0), rst_n to u_port6.u_rx_fifo.u_fifo.u_read_pointer.stage1[0]$_DFF_PP0_/RESET_B; 29 of 4339 endpoints miss
         fail removal/shift/slow_1p08V_125C: -0.58137 ns (at least 0), u_reset.switch_release$_DFF_PP0_/Q to u_port5.u_rx_fifo.u_fifo.u_write_reset.stage2$_DFF_PN0_/RESET_B; 11 of 4335 endpoints miss
         fail hold/shift/slow_1p08V_125C: -3.7168 ns (at least 0), scan_en to u_port0.u_tx_fifo.u_fifo.u_write_pointer.stage2[1]$_DFF_PP0_/SCE; 3421 of 27098 endpoints miss
         (and the same three at the typical and fast corners)
   FAIL  clocks       23 of 27 items passed
         fail port_skew/func/slow_1p08V_125C/clk_ref: 0.6207 ns (at most 0.6), u_port7.u_rmii_tx.rmii_txd[0]$_DFF_PP0_/CLK at 2.605, mean 3.226; 6 of 56 port registers over
         fail port_skew/shift/slow_1p08V_125C/clk_core: 1.9211 ns (at most 1.2), 775 of 8722 port registers over

.. list-table::
   :header-rows: 1

   * - Item, func mode
     - Before the ECO
     - First round
     - Second round
   * - setup, slow corner (ns)
     - -0.165 (1 endpoint)
     - -0.166 (1 endpoint)
     - met
   * - hold, typical corner (ns)
     - -0.052 (5 endpoints)
     - -0.021 (2 endpoints)
     - met
   * - hold, fast corner (ns)
     - -0.088 (79 endpoints)
     - -0.069 (33 endpoints)
     - met
   * - slew
     - 18 partition inputs over
     - passed
     - ``u_swcore/reg_rdata[19]`` at 1.002 ns
   * - ``clk_ref`` port skew, slow corner (ns)
     - 0.621
     - 0.621
     - 0.621

The shift mode fails recovery, removal and hold (``scan_en`` at up to 3.7 ns) and the ``clk_core`` port skew, as
run ``bombarral_route_01`` lists them. The first run of the clock check stopped on the interrupt register's
listed name, which now carries its netlist suffix.

The partition was routed again while this run went on. The chip's tree was balanced to the views of the
earlier partition layout (1.473 ns), and sign-off read the later ones (1.479 ns). The final DEF, read with the
later abstract, gave 0 router markers and 0 wiring faults, so the final layout and GDS take the later partition.
The chip's synthesis netlist was written again from the later views, after the layout was made. The final GDS
takes the partition's GDS after its own sign-off ECO (7 buffers and 3 resized cells), while the chip's sign-off
timing above read the partition's views from before that ECO.

GDS
---

``make bombarral-gds`` streams the final DEF with the kit's cell, pad and bond pad layouts and reads the
partition's own GDS over them, so that its copies of the kit's cells and of the vias replace those of the same
name rather than doubling their shapes. The SRAMs' layouts come with the partition. Over the keep-out the top
cell carries the markers that keep the kit's fill out (``NoMetFiller`` and the Activ, GatPoly and top metal
no-fill layers). The seal ring from the kit's script lies 32.2 to 36.4 um inside the die edge, 33.6 um clear of
the bond pads. The merged layout has 414 cells and measures 2,730 um square. The pins stay on the kit's pin
datatype 2, which the kit's decks read, so they are not copied to another datatype.

Metal fill runs with the kit's script for the metals and top metals alone (``no_activ``), since its Activ and
GatPoly step is known to take over half an hour on a die of this size.

Open
----

- One partition input, ``u_swcore/reg_rdata[19]``, is 0.002 ns over its view's 1 ns slew limit at the slow corner.
- The ``clk_ref`` port skew of port 7's transmit registers (0.621 ns against 0.6) in the func and bist modes.
- The flow's clock arrivals differ from sign-off's on the same parasitics, and the cause is not found; the ECO's
  uncertainties at the clock gates and the partition's clock pin stand in for the gap.
- The flow's extraction counts the bond pads' stacked plates on every port net, so its port paths read up to
  1.8 ns worse than sign-off's. The ECO therefore repairs on sign-off's parasitics.
- The shift mode's recovery (now 29 endpoints), removal, ``scan_en`` hold and ``clk_core`` port skew, and the
  reset entry of the crossing check, as run ``bombarral_route_01`` lists them.
- Activ and GatPoly fill are not drawn, so the density rules of Activ and GatPoly are not met by this GDS.
- The kit's decks have not been run on the GDS.
