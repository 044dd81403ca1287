Interface
=========

Bombarral-PBS is an eight-port 100 Mb/s Ethernet switch for an IEC 61850 process bus. Each port receives and
transmits over RMII. GOOSE and sampled-value frames are forwarded by an APPID table loaded over SPI, and all
other traffic by a bulk egress mask per ingress port. This document specifies what is seen at the chip's pins, at
its registers and at the ports of the switch-core partition ``swcore``, fully enough to verify the design from it.

Chip pins
---------

Port k uses bits [2k+1:2k] of the RMII data buses and bit k of the other RMII buses.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``rmii_rxd[15:0]``
     - in
     - ``clk_ref`` rising
     - receive dibits, bit 0 of the dibit first on the wire
   * - ``rmii_crs_dv[7:0]``
     - in
     - ``clk_ref`` rising
     - carrier sense and receive data valid
   * - ``rmii_rx_er[7:0]``
     - in
     - ``clk_ref`` rising
     - receive error, marks the frame in progress as bad
   * - ``rmii_txd[15:0]``
     - out
     - ``clk_ref`` rising
     - transmit dibits
   * - ``rmii_tx_en[7:0]``
     - out
     - ``clk_ref`` rising
     - transmit enable, high from the first preamble dibit to the last FCS dibit
   * - ``clk_ref``
     - in
     -
     - 50 MHz RMII reference clock
   * - ``clk_core``
     - in
     -
     - core clock: 117.5 MHz (8.51 ns), or 125 MHz (8.0 ns) in the 125 MHz grade
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``spi_sck``
     - in
     -
     - SPI clock, mode 0, at most 10 MHz
   * - ``spi_cs_n``
     - in
     - ``spi_sck`` rising
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sck`` rising
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sck`` falling
     - SPI data out, low while the select is high
   * - ``irq``
     - out
     - ``clk_core``
     - interrupt, active high
   * - ``test_mode``
     - in
     - static
     - 0 in normal operation
   * - ``scan_en``
     - in
     - ``clk_core``
     - scan shift enable and the clock gates' test enable, used only with ``test_mode`` high
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - ``clk_core``
     - scan chains

Board timing at the pads: RMII inputs are set up 4 ns before and held 2 ns after the rising ``clk_ref`` edge.
RMII outputs are valid within 12 ns of that edge into 10 pF and held 2 ns. MOSI and the select are set up and held
10 ns around the rising SCK edge, and MISO is valid 40 ns after the falling SCK edge.

Clocks and resets
-----------------

``clk_core``, ``clk_ref`` and ``spi_sck`` are asynchronous to each other. ``spi_sck`` is ignored while the
select is high. With ``test_mode`` high the registers of ``clk_ref`` and ``spi_sck`` are clocked from ``clk_core`` and the
reset synchronizers are bypassed, so that ``rst_n`` is controllable from the pins.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released
     - Clears
   * - chip reset
     - ``rst_n`` low
     - on each clock through its own two-stage synchronizer
     - everything
   * - core switching reset
     - chip reset, or ``CONTROL.core_reset`` = 1
     - on ``clk_core``
     - the core sides of the eight ports and ``swcore`` except its registers, counters and the memory BIST
       controller
   * - RMII reset
     - chip reset, or ``CONTROL.rmii_reset`` = 1
     - on ``clk_ref``
     - the RMII receive and transmit logic of all ports
   * - SPI shift reset
     - chip reset, or ``spi_cs_n`` high
     - at the first SCK edge after the select falls (recovery 10 ns)
     - only the SPI bit counter and shift register

The registers, counters, stamp records, the time base and the BIST controller are cleared only by the chip reset.
The chip reset of the SPI logic is released by a ``clk_core`` synchronizer while ``spi_cs_n`` is high.

Each asynchronous FIFO between the RMII and core domains is reset as a unit. The OR of both sides' resets is
brought into each side through that side's own synchronizer, both pointers restart at zero together, and each side
holds its ready low until it sees the other side out of reset. While one side of a crossing is in reset, the other
side accepts no transfer from it:

* A frame being received when the RMII reset asserts is ended as bad. A bulk frame is dropped, and a priority
  frame already cut through is sent to its end with an inverted FCS. A frame being received when the core
  switching reset asserts is discarded and not counted.
* A frame that arrives while the core switching reset is held is ignored and not counted.
* A frame being transmitted when the RMII reset asserts is cut short on the wire (``rmii_tx_en`` falls). Frames
  that reach the port's transmit side while the RMII domain is in reset are read from the buffer and discarded, so
  that their cells are released. They are not counted in ``TX_FRAMES``.
* The receive side ignores a frame that is already on the wire when its reset ends, and receives the first frame
  whose preamble starts after that.
* An SPI write to a ``swcore`` address during the core switching reset or the table clear is refused and flagged.

After every release of the core switching reset, the filter clears all 512 rows of both ways (about 1,030 core
cycles, ``STATUS.table_clear_busy``). The partition accepts no frame until the clear is done, so the table is empty
when traffic starts, and after a BIST run too.

Test mode
---------

With ``test_mode`` high, the RMII and SPI registers are clocked by ``clk_core`` in place of ``clk_ref`` and
``spi_sck``, and every reset follows ``rst_n`` directly, without its synchronizer. ``CONTROL.core_reset`` and
``CONTROL.rmii_reset`` then have no effect. The SPI slave and the register read path have no gated register:
with ``scan_en`` low, MOSI and the select are sampled on the rising ``clk_core`` edge, MISO changes on its falling
edge, and the select no longer clears the SPI bit counter. The counter runs on every ``clk_core`` edge from the
first one after ``rst_n`` rises, whatever the select, so the transaction whose first bit meets that edge is served
and later ones are not framed. With ``scan_en`` high the registers form two scan chains from ``scan_in[1:0]`` to
``scan_out[1:0]``.

Every clock gate takes ``scan_en`` as its test enable (release 1.2, ECO 1). With ``scan_en`` high each gate is
open, so every register behind one shifts on every ``clk_core`` edge. With ``scan_en`` low, in capture and in
test-mode operation, each gate follows its functional enable. This holds the RMII FIFO stores, the CRC, window and
lane registers of the MACs, the ingress and egress time registers, the transmit staging register, the stamp
records, and the partition's frame marks, classification, word buffers, descriptor queues and register bus inputs.
A capture cycle therefore loads a gated register only where its enable is high, and the rest keep their values.

With ``test_mode`` high and ``scan_en`` low the chip receives, switches and sends frames as in normal operation,
with every RMII register on ``clk_core``. Receive data and the carrier are sampled on the rising ``clk_core``
edge, one di-bit an edge, and transmit data leave on that edge at the same rate. Frames are forwarded, filtered
and counted by the rules of the sections above. To return to normal operation, ``test_mode`` is lowered while
``rst_n`` is held low, and the chip reset then clears every register before traffic starts.

Scan test
---------

Scan shift runs at 25 MHz on ``clk_core`` with ``test_mode`` high. Chain 0 takes 7,730 shift cycles and chain 1
7,731, since the falling-edge MISO register in chain 1 adds no cycle (Chip floorplan, section Scan). The tester
times every pin from the rising ``clk_core`` edge at its pad, with 10 pF on each output:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Tester timing in the 40 ns cycle
   * - ``clk_core``
     - in
     - rises at 0 ns, falls at 20 ns
   * - ``test_mode``
     - in
     - held high through shift and capture
   * - ``scan_en``, ``scan_in[1:0]``
     - in
     - change at 0 ns or later, settled by 10 ns, held until the next edge
   * - ``scan_out[1:0]``
     - out
     - strobed from 30 ns (10 ns before the next edge) to 40 ns
   * - ``rmii_rxd[15:0]``, ``rmii_crs_dv[7:0]``, ``rmii_rx_er[7:0]``, ``spi_mosi``, ``spi_cs_n``
     - in
     - change at 20 ns or later, while ``clk_core`` is low, settled by 30 ns, held until 20 ns of the next cycle
   * - ``rmii_txd[15:0]``, ``rmii_tx_en[7:0]``, ``spi_miso``, ``irq``
     - out
     - strobed from 36 ns (4 ns before the next edge) to 40 ns
   * - ``rst_n``
     - in
     - held through shift and capture; it reaches the registers within one core period of the pin (8.5 ns, or 8.0 ns in the 125 MHz grade) and has no hold check
   * - ``clk_ref``, ``spi_sck``
     - in
     - not used, since the test clock multiplexers pass ``clk_core``; held at a constant level

The functional inputs change half a period after the edge because the tree behind the pad is about 6 ns long,
and changed at the edge they would need hold delay on every RMII input. ``spi_miso`` leaves on the falling edge,
so the functional outputs are strobed late in the cycle. Sign-off times the shift mode with these figures at the
slow, typical and fast corners (run ``bombarral_signoff_07``), with 0.060 ns of hold slack at the fast corner.

Receiving a frame
-----------------

The receiver strips the preamble and SFD (0xD5), checks the FCS, and writes the frame without its FCS into the
frame buffer as 64-bit words, byte 0 in bits [7:0]. A preamble of any length, none included, is accepted. A frame
is good when its FCS is correct, ``rmii_rx_er`` stayed low from the first dibit after the SFD, and its length with
FCS is 64 to 1,522 bytes. A frame longer than 1,522 bytes is ended as bad at that length and the rest is ignored.
The frame ends when ``rmii_crs_dv`` is low on both dibits of a nibble (the RMII toggling of ``rmii_crs_dv`` at the
end of a frame is followed). A carrier without an SFD is ignored and not counted. The time of the SFD at the pins
is the frame's ingress time.

The frame is classified from its EtherType, after at most one 802.1Q tag (0x8100):

.. list-table::
   :header-rows: 1

   * - EtherType
     - Kind
     - Forwarded by
   * - 0x88B8
     - GOOSE
     - the APPID table (the first two bytes after the EtherType, big-endian)
   * - 0x88BA
     - sampled values
     - the APPID table
   * - 0x88F7
     - PTP (layer 2)
     - the bulk mask of the ingress port, as bulk
   * - other
     - bulk
     - the bulk mask of the ingress port

A GOOSE or sampled-value frame whose APPID is listed goes to its entry's egress mask, whatever its class. The class
selects only the queue, cut-through and the reserve rule. An unlisted GOOSE or sampled-value frame is dropped. A
frame never returns to its ingress port, so the ingress port's bit is always removed from the mask, and a frame with
an empty mask is dropped.

APPID table
-----------

The table has two ways of 512 entries. An APPID ``a`` may stand in row ``h0(a)`` of way 0 or row ``h1(a)`` of way 1,
where (``^`` is exclusive or, ``{}`` concatenation):

* ``h0(a) = a[8:0] ^ {2'b00, a[15:9]}``
* ``h1(a) = {a[4:0], a[8:5]} ^ {a[15:9], 2'b00}``

.. list-table:: Entry (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30
     - class: 1 priority, 0 bulk
   * - 29
     - stamp
   * - 28:24
     - reserved, written 0, read as written
   * - 23:16
     - egress mask, bit k for port k
   * - 15:0
     - APPID

A lookup reads both rows. Way 0 wins when both hold a valid entry with the APPID. The host keeps an APPID in at most
one way. The table is read and written over SPI in the register window; the host computes the row itself. Lookups
use every second core cycle and table accesses the others, so a lookup never waits on table maintenance.

Frame buffer and queues
-----------------------

The buffer holds 256 cells of 64 bytes. A frame occupies whole cells from its first byte, so a frame of up to 64
bytes without FCS takes one cell and a frame of 1,518 bytes takes 24. Each receiving port allocates its next cell
in the cycle in which it writes the last word of its current cell, and writes the current cell's link entry with
it, so a reader that reaches the end of a cell finds the next one named. A cell is released when the last egress
port that sends its frame has passed it.

Each egress port has a priority queue and a bulk queue of frame descriptors, ``PRIORITY_QUEUE_DEPTH`` = 22 and
``BULK_QUEUE_DEPTH`` = 18 entries deep. A slot is reserved in each target queue as soon as the frame is classified;
a port whose queue is full is removed from the frame's mask (counted in ``DROPPED_COPIES``). A bulk frame gets a
further cell only while more than ``RESERVE`` cells are free, and priority frames may use every cell.

* A priority frame is queued when its first cell is complete, or at its end if it is shorter, and is sent
  cut-through. Its egress port reads each word only after it has been written, so the transmitter never underruns.
* A bulk frame is queued at its end and is sent store-and-forward.
* Each egress port sends queued priority frames first. It takes the next frame only at a frame boundary, so a
  priority frame passes queued bulk frames but never interrupts a frame on the wire.
* A bulk frame that is bad, a runt, unlisted, or that meets the reserve is dropped and its cells are released. A
  priority frame that ends bad is sent with its FCS inverted, also when it is short enough to be queued at its
  end. A GOOSE or sampled-value frame that ends before its APPID is classified as bulk and dropped as a runt. A
  priority frame that finds no free cell is lost and counted in ``PRIORITY_LOST``.

The priority traffic envelope for which no priority frame is lost, the reserve and the queue depths are derived in
the specification, section Buffer budget.

Transmitting a frame
--------------------

The transmitter sends seven preamble bytes (0x55), the SFD, the frame and a freshly computed FCS, then at least 12
idle bytes. The time of the SFD at the pins is the frame's egress time.

PTP event messages (EtherType 0x88F7 and a message type of 0 to 3 in the low nibble of the first PTP byte: Sync,
Delay_Req, Pdelay_Req, Pdelay_Resp) leave with the residence time added to their correction field (bytes 8 to 15
of the PTP header, big-endian, ns times 2^16). The residence time is egress time minus ingress time. The receiver
subtracts the ingress time from the field and the transmitter adds the egress time, both modulo 2^64, so the frame
in the buffer carries an intermediate value. The FCS is computed over the frame as sent. The times are read from
the time base when the SFD events reach the core clock, so the added value lies within 40 ns of the time between
the two SFDs at the pins.

Stamp records
-------------

A frame that matches an entry with the stamp flag set gets a tag, the number of its first cell. When it is
classified, its ingress time and tag are recorded in the ingress stamp record of its ingress port, and as each
copy leaves, its egress time and tag are recorded in the egress stamp record of that port. Each record raises its
interrupt status bit. A record is held until the host clears it. A stamped frame that finds its record still valid
is forwarded as usual, sets the record's ``missed`` bit and leaves the record unchanged, so the host never pairs
times of two different frames.

Time base
---------

The time base counts nanoseconds with 16 fractional bits in 64 bits (48 bits of ns), and advances by one core
period each core cycle:

=============================  ===============  ==================================
Grade                          ``clk_core``     Step
=============================  ===============  ==================================
117.5 MHz (release 1.2)        8.51 ns          0x882B9 (8.510635 ns)
125 MHz (release 2.0)          8.0 ns           0x80000 (8.0 ns, exact)
=============================  ===============  ==================================

The count starts at zero at the chip reset, counts from the fourth ``clk_core`` edge after
``rst_n`` rises at the latest, and is never stepped. Each port keeps a copy
of the counter, reset and stepped with the master, so no time bus crosses the die.

SPI
---

SPI is mode 0, most significant bit first. MOSI and the select are sampled on the rising SCK edge, and MISO changes
on the falling edge. Each transaction accesses one 32-bit register. The select must change only while SCK is low,
at least 10 ns after a rising SCK edge and 10 ns before the next, because it also clears the shift-out register
that the falling edge clocks, and that clear is timed to the second falling edge after the select rises.

.. list-table::
   :header-rows: 1

   * - Byte
     - Write
     - Read
   * - 0
     - ``1`` and address [14:8]
     - ``0`` and address [14:8]
   * - 1
     - address [7:0]
     - address [7:0]
   * - 2
     - data [31:24]
     - dummy (MISO low)
   * - 3 to 5
     - data [23:0]
     - data [31:24] to [15:8] on MISO
   * - 6
     -
     - data [7:0] on MISO

A write is performed once its last bit has been sampled, within 10 core cycles, whether or not the select has
risen. A write that ends early performs nothing, and a read is performed once its address is complete. Bits after
the last byte are ignored. The select must stay high for at least 100 ns between transactions, and for at least
100 ns after ``rst_n`` rises, because the SPI logic leaves its reset on the core clock only while the select is
high. SCK may toggle while the select is high and is then ignored. A read returns the register as it was sampled
between the last address bit and the first data bit.

Registers
---------

Addresses are word addresses. Counters are 16 bits wide in bits [15:0], wrap, and are cleared by any write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0x6185_0B01
     - chip identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] ``core_reset``: holds the core switching reset. [1] ``rmii_reset``: holds the RMII reset. [2]
       ``bist_start``: write 1 to start the memory BIST, accepted only while ``core_reset`` already reads 1,
       reads 0.
   * - 0x0002
     - ``STATUS``
     - R
     -
     - [0] core switching reset asserted, [1] RMII reset asserted, [2] ``table_clear_busy``, [3] ``bist_busy``,
       [4] ``bist_done``, [5] ``bist_fail``
   * - 0x0003
     - ``IRQ_STATUS``
     - R, write 1 to clear
     - 0
     - [7:0] ingress stamp record of port k valid, [15:8] egress stamp record of port k valid, [16] a write was
       refused, [17] BIST done. Writing 1 to a bit of [15:0] clears that stamp record.
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same layout; ``irq`` is high while any enabled status bit is set
   * - 0x0005
     - ``TIME_LOW``
     - R
     -
     - ns [31:0]; the read takes a snapshot of the whole counter
   * - 0x0006
     - ``TIME_HIGH``
     - R
     -
     - [31:16] fraction, [15:0] ns [47:32] of the snapshot
   * - 0x0007
     - ``LATENCY``
     - R, write clears
     - 0
     - [3:0] the largest number of core cycles from an egress read request to data in the port's staging register,
       over requests that met no contention (word written, frame dequeued, bank free)
   * - 0x0020 + 4k
     - ``RX_GOOD``
     - counter
     - 0
     - good frames received on port k
   * - 0x0021 + 4k
     - ``RX_ERROR``
     - counter
     - 0
     - bad frames received on port k (FCS, ``rmii_rx_er``, runt, too long, ended by the RMII reset)
   * - 0x0022 + 4k
     - ``RX_DROP``
     - counter
     - 0
     - good frames of port k forwarded to no port (unlisted, empty mask, reserve, no cell, partition not ready)
   * - 0x0023 + 4k
     - ``TX_FRAMES``
     - counter
     - 0
     - frames sent to their end on port k, with a good or an inverted FCS. A frame is counted as its last byte
       enters the transmit FIFO, so a frame that the RMII reset cuts in its last 0.5 us is counted.
   * - 0x0040 + 4k
     - ``IGR_STAMP``
     - R, any write clears
     - 0
     - ingress stamp record of port k: [31] valid, [30] missed, [7:0] tag
   * - 0x0041 + 4k
     - ``IGR_STAMP_TIME``
     - R
     - 0
     - ingress time, ns [31:0]
   * - 0x0042 + 4k
     - ``EGR_STAMP``
     - R, any write clears
     - 0
     - egress stamp record of port k: [31] valid, [30] missed, [7:0] tag
   * - 0x0043 + 4k
     - ``EGR_STAMP_TIME``
     - R
     - 0
     - egress time, ns [31:0]
   * - 0x0800 + k
     - ``BULK_MASK``
     - RW
     - all ports but k
     - [7:0] bulk egress mask of ingress port k
   * - 0x0808
     - ``RESERVE``
     - RW
     - 56
     - [7:0] free cells kept for priority frames
   * - 0x0809
     - ``FREE_CELLS``
     - R
     - 256
     - [8:0] free cells now
   * - 0x080A
     - ``PRIORITY_LOST``
     - counter
     - 0
     - priority frames that lost a copy (no free cell or a full queue)
   * - 0x080B
     - ``DROPPED_COPIES``
     - counter
     - 0
     - copies removed from a mask by a full queue
   * - 0x0C00 + i
     - ``TABLE``
     - RW
     - 0 after the clear
     - entry i of the APPID table: way i[9], row i[8:0]

Addresses 0x0800 to 0x0FFF belong to ``swcore``. They are served only while the core switching reset is released
and the table clear is done; otherwise a write is refused and a read returns 0, and both set
``IRQ_STATUS`` bit 16. Unlisted addresses read 0 and ignore writes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two ports on one bank in one cycle
     - round-robin arbitration; each request waits at most seven cycles, and no word is lost
   * - a table write and a lookup of the same APPID
     - the lookup sees the entry either before or after the write; it never sees a mix. A lookup whose row read
       follows the write's cycle sees the new entry.
   * - two egress ports releasing one cell in one cycle
     - the read-modify-writes of the reader count are serialized; the cell is freed exactly once
   * - a priority frame and a bulk frame for one egress port
     - the priority frame leaves first if both are queued when the port reaches a frame boundary
   * - two ports sending to one egress queue at their frame ends in one cycle
     - either may be queued first (round-robin)
   * - an SPI write during the core switching reset
     - refused and flagged
   * - a counter event and a write clearing that counter in one cycle
     - counted after the clear in the port counters, lost in ``PRIORITY_LOST`` and ``DROPPED_COPIES``
   * - ``bist_start`` while the core switching reset is released
     - ignored; ``STATUS.bist_busy`` stays 0
   * - the core switching reset released while a BIST run is busy
     - the run ends with ``bist_done`` and ``bist_fail`` both set, so that a test cut short never reads as passed
   * - a failing memory in a BIST run
     - ``bist_fail`` is set as soon as a word reads back wrong, while ``bist_busy`` stays set until the run ends.
       STATUS does not name the failing memory.
   * - a stamped frame while its record is valid
     - the record keeps the first frame and sets ``missed``

Partition ports
---------------

``swcore`` has one clock, ``clk_core``. Every input is captured by a register and every output is driven by one.
k runs from 0 to 7.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_core_n``
     - in
     - chip reset, synchronized; clears the BIST controller and the register interface
   * - ``rst_switch_n``
     - in
     - core switching reset, synchronized
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     - test; ``scan_en`` is also every clock gate's test enable. ``test_mode`` has no load inside the partition
       since release 1.2 and is kept so that the pins stay as released. The scan outputs are tied low in the RTL
       and wired by scan insertion
   * - ``igr_ready``
     - out
     - the partition accepts frames (out of reset and table clear done)
   * - ``igr<k>_valid``, ``igr<k>_data[63:0]``
     - in
     - one word of the frame, at most one every eight cycles
   * - ``igr<k>_sof``, ``igr<k>_eof``, ``igr<k>_bytes[2:0]``, ``igr<k>_error``
     - in
     - frame marks with the word: first word, last word, valid bytes in the last word (0 means 8), frame bad
   * - ``igr<k>_class_valid``, ``igr<k>_kind[1:0]``, ``igr<k>_appid[15:0]``
     - in
     - classification, exactly once a frame, after ``sof`` and no later than ``eof``; kind 0 bulk, 1 GOOSE,
       2 sampled values, 3 PTP
   * - ``igr<k>_drop``
     - out
     - pulse: a good frame of port k was forwarded to no port
   * - ``igr<k>_stamp``, ``igr<k>_tag[7:0]``
     - out
     - pulse: a frame of port k matched a stamp entry, with its tag
   * - ``egr<k>_req``
     - in
     - pulse: request the next word for port k; at most three requests outstanding
   * - ``egr<k>_valid``, ``egr<k>_data[63:0]``
     - out
     - the answer to the oldest request, in order
   * - ``egr<k>_sof``, ``egr<k>_eof``, ``egr<k>_bytes[2:0]``, ``egr<k>_error``
     - out
     - frame marks of that word; ``error`` with ``eof`` asks for an inverted FCS
   * - ``egr<k>_stamp``, ``egr<k>_tag[7:0]``
     - out
     - with ``sof``: the frame is stamped, and its tag
   * - ``egr<k>_waited``
     - out
     - the request met contention (word not yet written, no frame dequeued, or bank busy)
   * - ``reg_valid``, ``reg_write``, ``reg_addr[10:0]``, ``reg_wdata[31:0]``
     - in
     - register access, one at a time; the address is the chip address less 0x0800
   * - ``reg_done``, ``reg_rdata[31:0]``, ``reg_refused``
     - out
     - pulse ending the access, with read data; ``reg_refused`` when it was not served
   * - ``bist_start``
     - in
     - pulse; accepted only while ``rst_switch_n`` is low
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - out
     - BIST state, held until the next start or chip reset

An egress request for a word that is already written, of a frame already dequeued, and meeting no other request
for its bank reaches the staging register of the port exactly six core cycles after the request register, and
``LATENCY`` then reads 6: the request register in the port (0),
the partition input register (1), the arbitration and bank address register (2), the SRAM (3), the bank read
register (4), the partition output register (5) and the staging register (6).
