Specification
=============

Bombarral-PBS is an eight-port 100 Mb/s Ethernet switch for an IEC 61850 process bus, built as a padded chip in
IHP SG13G2 with a 117.5 MHz core clock (8.51 ns). Each port receives and transmits over RMII. A received frame
is checked and parsed in its port unit and written as 64-bit words into a 16 KB frame buffer shared by all
ports. GOOSE and sampled-value frames are forwarded by an APPID table, all other traffic by a bulk egress mask
per ingress port. Priority frames leave cut-through as soon as their first cell is in the buffer, and bulk
frames are stored and forwarded.

The design has two levels. The chip level ``bombarral`` holds the pad ring, the eight port units, the SPI
slave and register block, the time base, and the clock, reset and test logic. The hardened partition
``swcore`` sits at the centre of the die and holds all seven SRAMs: the four frame buffer banks with their
crossbar, the buffer manager with its link RAM, the APPID filter with its two ways, and the memory BIST
controller. The partition has one clock, so every clock-domain crossing stays at the chip level. What is seen
at the pins, the registers and the partition ports is specified in the Interface document.

Units
-----

Port unit (chip level, one for each port):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``rmii_rx``
     - ``clk_ref``
     - dibits to bytes, preamble and SFD strip, ``rmii_rx_er``, end of frame from the toggling
       ``rmii_crs_dv``, SFD event
   * - ``rx_fifo``
     - ``clk_ref`` to ``clk_core``
     - Gray-pointer asynchronous FIFO of bytes and frame marks, behind the synchronizer wrapper
   * - ``rx_mac``
     - ``clk_core``
     - FCS check, 802.1Q tag and EtherType parse, APPID extraction, PTP event detection, ingress time,
       FCS strip, 64-bit word assembly
   * - ``tx_mac``
     - ``clk_core``
     - egress staging register, preamble, SFD and gap, PTP correction update, FCS regeneration, inverted FCS
       for a cut-through frame that ended bad
   * - ``tx_fifo``, ``rmii_tx``
     - ``clk_core`` to ``clk_ref``
     - bytes to dibits, transmit SFD event returned to the core side
   * - ``port_time``
     - ``clk_core``
     - local copy of the time base, reset and stepped with the master

Switch core (partition ``swcore``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``filter``
     - two hashed ways of 512 entries, one lookup every second cycle, the other cycles for table access
       and for the table clear after every release of the core switching reset
   * - ``bufmgr``
     - free list, allocation with the priority reserve, link entries in the 256x16 two-port SRAM, release
       of each cell after its last reader, one priority and one bulk descriptor queue per egress port
   * - ``xbar``
     - eight ingress word buffers and eight egress read requests, arbitrated round-robin onto four banks,
       one access per bank per cycle
   * - ``bank``
     - the four 512x64 SRAMs; word w of a cell goes to bank (w mod 4) at address {cell, w[2]}
   * - ``mbist``
     - March C- over all seven SRAMs through their BIST ports at full speed, started over SPI only while
       the core switching reset is asserted

No header word is stored with a frame. The frame marks travel beside the words on the partition ports, the
classification arrives once per frame on ``igr<k>_class_valid``, the ingress time of a PTP event message is
subtracted from its correction field before the frame is written, and the ingress time of a stamped frame is
kept in its port's stamp record. A frame of up to 64 bytes without FCS therefore takes one cell.

A link entry holds the next cell, or in the last cell the number of valid bytes, with an end flag, a reader
count and an error flag. The writer allocates the next cell of a frame and writes the current cell's link
entry when it writes the last word of the current cell, unless that word ends the frame. This is early enough
for a cut-through reader, which waits for the next word in any case, and late enough that a port never holds
a spare cell (Buffer budget, section Bulk working set). Egress reads are gated word by word: the buffer manager
publishes each ingress port's current cell and word count, and a reader may read any word already written.

Read pipeline
-------------

An egress read request that meets no contention reaches the staging register of its port in six core cycles
from the farthest bank. Stages may be merged but never added. The bank read register sits at the SRAM pins,
because the SRAM access leaves no time for wire (section Timing budgets).

=====  ==============================================  ===========
Cycle  Register                                        Level
=====  ==============================================  ===========
0      egress request register in ``tx_mac``            chip
1      partition input register                        ``swcore``
2      arbitration and bank address register           ``swcore``
3      SRAM (samples address on this edge)             ``swcore``
4      bank read register at the SRAM pins             ``swcore``
5      partition output register                       ``swcore``
6      staging register in ``tx_mac``                  chip
=====  ==============================================  ===========

The staging register holds ``EGRESS_DEPTH`` = 1 word (1 to 3 accepted), and a port keeps at most that many
requests outstanding. A port needs one word every 75 cycles at line rate, and the word being sent is held in the
transmitter's output register, so one staged word covers the worst wait at a bank shared by all eight ports.
The depth is the design's sizing parameter (section Size).

The filter pipeline is request register, SRAM read, then compare and way select in the cycle of the
registered read, then result register. Compare and select take about 1 ns and are placed beside the way
SRAM pins.

Clocks and modes
----------------

=============  =========  =========================  ====================  =========================================
Clock          Pad        Period                     Uncertainty (setup,   Registers
                                                     hold)
=============  =========  =========================  ====================  =========================================
``clk_core``   north      8.51 ns (func, bist),      0.25, 0.05 ns         all but the RMII and SPI shift logic
                          40 ns (shift)
``clk_ref``    south      20 ns                      0.6, 0.05 ns          RMII receive and transmit registers
``spi_sck``    east       100 ns                     0.25, 0.05 ns         SPI shift register and bit counter
=============  =========  =========================  ====================  =========================================

The three clocks are asynchronous to each other. Timing is signed off at the slow corner (1.08 V, 125 C) for
setup and at the slow and fast corners for hold.

=========  ======================================  ==========================================================
Mode       Pins                                    Timed
=========  ======================================  ==========================================================
``func``   ``test_mode`` = 0, BIST idle            all functional paths
``shift``  ``test_mode`` = 1                       scan shift at 25 MHz on two chains; ``clk_ref`` and
                                                   ``spi_sck`` registers are clocked from ``clk_core``
                                                   through the test clock multiplexers; ``scan_en`` free,
                                                   also timed at the clock gates' test enables
``bist``   ``test_mode`` = 0, BIST running         the BIST controller driving the SRAM BIST ports at 8.51 ns
=========  ======================================  ==========================================================

``clk_core`` enters in the north row and reaches the partition's clock pin through its north mouth. The chip
tree is balanced to the partition's insertion delay. ``clk_ref`` enters in the south row and runs on a trunk
around the partition (about 3 mm to the north ports) to RMII registers that sit beside their pads, balanced
between ports. The test clock multiplexers sit at the roots of the ``clk_ref`` and ``spi_sck`` trees, and every
clock gate has a test enable.

Resets
------

``rst_n`` asserts every domain reset asynchronously. Each domain releases its reset through a two-stage reset
synchronizer on its own clock. The core switching reset and the RMII reset can each be held alone by an SPI
control bit. The SPI logic gets no synchronizer on ``spi_sck``, which runs only during a transaction. Its chip
reset is released by a ``clk_core`` synchronizer while the select is high, and the select asynchronously clears
only the bit counter and the shift register. Each RMII-to-core FIFO is reset as a unit from the OR of both
sides' resets, so that a one-domain reset never leaves a half-updated Gray pointer. While one side of a
crossing is in reset, the other side accepts no transfer from it. The outcome of each reset for frames,
registers and SPI transfers is given in the Interface document, section Clocks and resets.

After every release of the core switching reset the filter clears both ways (about 1,030 cycles) and the
partition accepts no frame until the clear is done. A BIST start is accepted only while the core switching
reset is held, which stays held after the test until the host releases it.

Timing budgets
--------------

SRAM read at the slow corner (period 8.51 ns):

=============================================  =========  =========  =========
Item                                           512x64     512x32     256x16
=============================================  =========  =========  =========
access time (kit Liberty, slow)                6.42 ns    6.38 ns    5.07 ns
access with 5% derate                          6.74 ns    6.70 ns    5.33 ns
setup uncertainty                              0.25 ns    0.25 ns    0.25 ns
register set-up                                0.15 ns    0.15 ns    0.15 ns
left for wire and logic                        1.37 ns    1.41 ns    2.78 ns
=============================================  =========  =========  =========

The bank read data is therefore registered at the SRAM pins, and the filter's 1 ns of compare and select fits
only beside its ways. The SRAM clock pins are fed ahead of their register leaves by a designed offset of 0.5 to
0.8 ns, which moves time from the address side (about 5 ns of slack) to the read side.

RMII outputs must be valid within 12 ns of the ``clk_ref`` edge at the pad, into 10 pF, at the slow corner:

===============================================================  =========
Item                                                             Delay
===============================================================  =========
setup uncertainty of ``clk_ref``                                 0.6 ns
clock input pad                                                  0.9 ns
transmit register clock to output                                0.4 ns
wire from the register beside its pad                            0.2 ns
``sg13g2_IOPadOut16mA`` into 10 pF (4.27 ns rise, 4.05 ns fall)  4.3 ns
left for the test clock multiplexer and the trunk                5.6 ns
===============================================================  =========

The 4 mA cell takes 8.6 ns into 10 pF with a 14 ns edge and cannot be used. The 30 mA cell is 0.16 ns faster
but doubles the switching noise (Switching estimate). Outputs are also held 2 ns after the edge, the
receiver's hold time. At the fast corner the output pad alone takes 1.8 ns and the clock insertion adds to it,
so hold is met without repair.

RMII inputs are valid from 4 ns before to 2 ns after the ``clk_ref`` edge at the pad. Set-up needs the input
pad (0.9 ns), wire (0.2 ns), register set-up (0.15 ns) and uncertainty (0.6 ns), 1.85 ns of the 4 ns, and the
clock insertion delay adds to what is left. The same insertion delay lowers hold margin one for one: with 2 ns
of hold at the pad, less 0.05 ns uncertainty, the insertion delay at the fast corner must stay below about
1.9 ns plus the fast input pad delay. The tree is kept short, the receive registers sit beside their pads, and
hold is repaired on the data side, where set-up has 2.15 ns plus the insertion delay to spare.

An SPI register read crosses into the core domain and back within the dummy byte:

===================================================================  ==========
Step                                                                 Time
===================================================================  ==========
dummy byte, last address bit to the falling edge that drives data    850 ns
request toggle through a two-stage ``clk_core`` synchronizer           26 ns
register access, at most 10 core cycles                               85 ns
read data held in a register and loaded on the falling SCK edge        8.5 ns
margin                                                               730 ns
===================================================================  ==========

MISO changes on the falling edge and is valid 40 ns later at the pin, which covers the SCK input pad, the
tree, the shift register and the output pad. A completed write is held in registers that the select does not
clear and is performed within 10 core cycles.

Every clock-domain crossing, and ``rst_n`` to each synchronizer, is constrained with ``set_max_delay`` of one
core period (8.5 ns) and ``set_false_path -hold``. The bound keeps the bits of a Gray pointer within one
period of each other at the receiving synchronizer, so a pointer is never sampled two codes apart.

Capacity
--------

==================================  ============================  ================================
Resource                            Capacity                      Demand at line rate
==================================  ============================  ================================
four banks, one word a cycle each   4 x 117.5 = 470 M words/s     16 streams x 1.55 = 24.7 M words/s
filter, one lookup every 2 cycles   58.75 M lookups/s             8 x 148,810 = 1.19 M frames/s
link RAM, one read and one write    117.5 M each a cycle          8 x 12.5 MB/s / 64 = 1.56 M cells/s
a cycle                                                           written, read and released
==================================  ============================  ================================

A stream is one port in one direction. Its word rate is highest with maximal frames: 1,514 bytes without FCS
are 190 words per 1,538 byte times (123.0 us), 1.55 M words/s. A bank is shared by all 16 streams, so a request
waits at most seven cycles for its bank. The buffer's cells are budgeted in the Buffer budget document.

Size
----

Each unit of the frozen RTL was synthesized alone at the slow corner (``make cell-count``) and is compared below
with the plan's estimate. The counts include the buffers that synthesis inserts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Frozen RTL
     - Registers
     - Main contents
   * - port units (eight ``port_unit``)
     - 21,000
     - 24,496
     - 6,832
     - 3,062 cells and 854 registers each
   * - crossbar (``xbar``)
     - 3,500
     - 4,976
     - 1,476
     - word buffers and read data
   * - buffer manager and filter (``bufmgr``, ``filter``)
     - 3,500
     - 18,081
     - 4,594
     - ``bufmgr`` 17,449 cells: descriptor queues, free list, writers, readers, drop walkers, link pipeline;
       ``filter`` 632 cells
   * - memory BIST, SPI, registers, time base, resets, pads
     - 5,000
     - 7,259
     - 1,949
     - counters and stamp records (1,184 of the 1,639 registers in ``regs``), 88 pad cells
   * - partition port registers and its register file (``swcore`` top)
     - none
     - 1,192
     -
     - input and output registers of every partition port

The flat synthesis of the frozen RTL in the build of release 1.1 counts 24,237 cells in ``swcore`` and 31,966 at
the chip level, 56,203 in all, against the estimate of 33,000. The chip level's count moves a little with the
partition's timing view, which its synthesis reads. The final layouts hold 35,831 cells in the partition (run
``swcore_signoff_08``) and 46,395 at the chip level (run ``bombarral_signoff_07``) as sign-off counts its placed
cells, scan, the clock trees, repair and hold cells included.

The buffer manager is five times its share of the estimate, and it carries most of the excess:

* Descriptor queues. 2,816 of its 4,449 registers are queue slots: 22 priority and 18 bulk slots of one 8-bit
  descriptor (the frame's first cell) for each of the eight egress ports, each slot behind its own clock gate and
  each queue read through a 22- or 18-way multiplexer. The depths are those that the Buffer budget derives from
  the priority envelope and from line-rate bulk permutations with mixed frame sizes. The plan's estimate did not
  provide for queues of that depth; at the first package value of 8 slots they would hold 1,024 slot registers.
* The rest of the buffer manager. The other 1,633 registers are the 256-bit free map with its search for the
  first free cell in sixteen groups of sixteen, and the state of eight ingress writers, eight egress readers and
  eight drop walkers (current, first, link, reader and walker cells of 8 bits each per port), with the word-by-word
  gating of every reader on the published write position of every writer, the link pipeline with its reader
  counts, and the frame marks carried beside the bank pipeline.

The crossbar is 42% over its estimate, in its 1,476 registers of word buffers and read data, and the registers
group is 45% over, mostly in the counters and stamp records. The port
units are within 17% of theirs. The sizing parameter ``EGRESS_DEPTH`` moves about 200 cells a port for each word
of depth (3,081, 3,279 and 3,469 cells a port at 1, 2 and 3, counted while the RTL settled), so the smallest value, 1, comes
nearest to the estimate. The partition holds 23,437 cells without buffers and ties, under the 24,000 that the
partition's ceiling of 16,000 allows at synthesis (1.5 times).

Power
-----

The chip has a core ring and straps on TopMetal1 and TopMetal2 from four VDD and four VSS pads, Metal5 straps
and Metal1 rails. The partition has Metal5 straps over its SRAMs, whose supply pins are on Metal4, and supply
pins on TopMetal1, which the chip reaches from TopMetal2. Static IR drop is held to 3% of the 1.2 V typical
supply on each rail, shared between the levels because their drops add:

==========  =====  ========
Level       Share  Drop
==========  =====  ========
chip        2%     24 mV
``swcore``  1%     12 mV
sum         3%     36 mV
==========  =====  ========

The I/O supplies (five IOVDD and five IOVSS pads) are sized by the Switching estimate. Grid current densities
are checked against the kit's DC current limits.

Floorplan
---------

The die is square. Its side is fixed at RTL freeze by 53% utilization, counted flat over the core less the
keep-out, or by the pad ring if that needs more. At freeze this gives a 2.88 mm die (Chip floorplan, section
Outline). The partition is a square of about 1.2 mm at the centre with
its four bank strips in a pinwheel around the crossbar (Switch core floorplan). A ring of about 390 um around it
holds the port units, each between its pads and the partition side that faces it. A 350 x 350 um keep-out at
the north-east core corner holds no cells and no Metal1 to Metal4, and no RMII pad faces it. Signals use
Metal1 to Metal5 and the grid Metal5 and the top metals.

RTL freeze
----------

The RTL is frozen at commit ``9b7eb09``. Its last change made the test-mode reset bypasses a mux cell of their
own, because synthesis had given each bypass a term that passed ``rst_n`` with ``test_mode`` low. The outline
and the pad map were fixed with it: a square die of 2,880 um with the core from (340.32, 340.20) to
(2539.68, 2536.38) um, derived in Chip floorplan, section Outline, and the pad order of the Pad map. From here
on a change to the RTL needs a reason from a report, a review or a failing test, named in its commit.

ECO 1
-----

Release 1.2 changed the RTL once after the freeze: every clock gate's test enable is ``scan_en`` in place of
``test_mode``, so that capture exercises the gates' enables and frames are forwarded in test mode (Design review,
rows I and E1 to E4). ``swcore`` and ``regs`` connect the gates to ``scan_en``, ``port_unit``, ``rx_mac``,
``tx_mac``, ``rx_fifo``, ``tx_fifo`` and ``gray_fifo`` take a ``scan_en`` input, and ``bombarral`` drives it from
the pad. The partition's ``test_mode`` pin stays, with no load inside. Release 1.2 made the change in metal only,
on release 1.1's routed layouts (``eco/eco1_rtl.patch``, ``flow/swcore/eco1.tcl``, ``flow/bombarral/eco1.tcl`` and
``eco/eco1/``, which run at commit ``2994534``). The change is part of ``rtl/`` now, and the layouts are made anew.

Repair
------

Release 1.3 mends two faults of release 1.2's RTL, in both products, and lays out both levels anew (Design review,
rows V1 to V3).

* Each ingress port's word buffer and frame marks load at the edge that ends the cycle of ``igr<k>_valid``, and
  the buffer manager's pending flag now rises at the same edge. The bank write arbiter, one word a cycle
  round-robin, therefore has eight cycles for eight ports before a port's next word can replace its buffer.
  With the flag a cycle later, the port served last wrote its next word in the place of the one buffered, and
  the frame left short with a correct FCS.
* The receiver classifies a frame once the byte four places behind the APPID's second byte has arrived (byte
  19 untagged, 23 behind a tag), so that the APPID is frame data and not FCS. A GOOSE or sampled-value frame
  that ends before that is classified at its end as bulk, and as a runt it is dropped and counted in
  ``RX_ERROR``.

The write bound holds for every kind of word. A word that is pending is written within eight cycles while all
eight ports request, since the round-robin serves every other port at most once before it. A word that closes a
cell (the eighth of a cell, or a frame's last) waits also for that cell's previous link write. Link writes come
from written words, one a cycle at most, and go ahead of readers and walkers, so each is granted within a cycle
or two of its word, well before the next word of the same port. A frame's first word waits for the previous
frame's end, which takes its link write, the frame end and one queue event. With all eight ports ending together
that is some 20 cycles: eight for the write, two for the link write, one for the end and eight for the queue
events, which serve the lower port first. The receiver sends the next first word at least nine byte times (SFD and eight bytes,
85 cycles at 8.51 ns) after the previous last word. ``make sim-word-bound`` holds every bench run that loads all
ports to the bound inside ``swcore``.

125 MHz grade
-------------

Release 2.0 adds a faster speed grade of the same chip, with ``clk_core`` at 8.0 ns (125 MHz) in ``func`` and
``bist``. Its function, memories, die, pad map, keep-out and supply pads are the release's. Scan shift stays at
40 ns, ``clk_ref`` at 20 ns and ``spi_sck`` at 100 ns, and the uncertainties are unchanged. The levels are
``swcore_125`` and ``bombarral_125``, with the clocks, modes and port names of the release. A cut-through
priority frame's six-cycle bank read takes 48 ns in place of 51 ns.

The grade's sources are the release's with the patch ``grade/g125_rtl.patch``, which ``make grade125-src``
applies after the bench's patches to a copy in ``build/grade125/src``. It changes the time base step to 0x80000,
exactly 8.0 ns in units of 2\ :sup:`-16` ns, and the reference model's step and core period with it. The
release's step, 0x882B9, stands for 8.510635 ns. No other RTL change was needed (run record release_06).

Budgets at 8.0 ns, at the slow corner with the 5% derate and 0.25 ns of setup uncertainty:

===============================================  =============  =============
Item                                             Release        Grade
===============================================  =============  =============
period                                           8.51 ns        8.0 ns
bank and way SRAM read with derate (512x64)      6.74 ns        6.74 ns
left for wire, logic and set-up at the bank      1.37 ns        0.86 ns
way SRAM clock lead, aim and accepted range      0.65, 0.5-0.8  0.85, 0.75-1.0
partition ports, 45% of the period either way    3.83 ns        3.6 ns
crossings and ``rst_n``, one core period         8.5 ns         8.0 ns
select into ``u_reset.u_select_sync``            98.5 ns        98.0 ns
===============================================  =============  =============

The filter's lookup takes the way data about 6.73 ns after the SRAM clock and needs about 1.6 ns more for
compare, way select, wire and set-up, so at 8.0 ns the way SRAMs' clock must lead the registers by at least
0.65 ns after the tree's own cost. The lead is taken from the SRAM address, data and BIST inputs, which keep
about 4.5 ns. ``irq`` is timed from the ``clk_core`` pad edge within the period, so its output and the recovery
into its register each lose 0.51 ns. Board timing of the RMII, SPI and scan pins refers to ``clk_ref``,
``spi_sck`` and the shift clock and is unchanged. Hold, IR drop and grid current do not depend on the period,
and dynamic power grows about 6%.

The grade is held to the release's die and to the same 53% utilization and cell ceilings. On the repaired RTL
its final layout fills 52.86% of the core less the keep-out, and the partition's synthesis gives 23,341 logic
cells of the 24,000 allowed (run records release_09 and release_10).

The grade's flow runs the release's stage scripts as they are. Each stage is started by
``flow/grade125/run.tcl`` with the level's settings file (``flow/swcore_125/settings.tcl``,
``flow/bombarral_125/settings.tcl``), which holds the grade's value wherever a stage sets the release's: the
period, the SRAM clock lead, the chip's constraint files and the clock stage's number of balancing rounds. One
stage is the grade's own: a last setup round on sign-off's parasitics follows the release's last ECO at both
levels. Since the metal fill, taken as grounded, costs long nets up to 0.22 ns in the partition and 0.37 ns on
the chip's ring, the round aims 0.25 ns ahead at the partition and 0.4 ns at the chip. The constraints are in ``constraints/grade125``.
