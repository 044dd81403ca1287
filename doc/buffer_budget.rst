Buffer budget
=============

The frame buffer holds 256 cells of 64 bytes. A frame of L bytes without its FCS takes ⌈L/64⌉ cells, so a
60-byte frame takes one cell and a 1,518-byte frame 24. A cell is released when the last egress port that sends
its frame has read its last word. A bulk cell is allocated only while more than ``RESERVE`` cells are free,
and a priority cell while any cell is free. This document derives the bulk working set, the priority traffic
envelope, and from them ``RESERVE`` and the descriptor queue depths.

Times are in byte times of 80 ns at 100 Mb/s. A frame of L bytes occupies W = L + 24 byte times on the wire
(FCS 4, preamble and SFD 8, gap 12), so a maximal frame takes 1,542 and a minimal one 84.

Bulk working set
----------------

With a bulk permutation of maximal frames at line rate, each egress port sends frame n while its ingress port
receives frame n+1. The egress starts frame n when its FCS has been checked, and its first data byte leaves 12
byte times before the first data byte of frame n+1 arrives (gap 12 and preamble 8 on the ingress side, preamble
8 on the egress side). The reader of frame n therefore passes each cell before the writer of frame n+1 reaches
the end of the same cell. The writer allocates its next cell with the last word of the current one, so a port
holds the frame on the wire, less the cells already passed, plus the writer's current cell:

=========  =========================================  ============
Release    Cells held by one port, 1,518-byte frames  Eight ports
=========  =========================================  ============
per frame  24 in reception + 24 in transmission       8 x 48 = 384
per cell   24 + 1                                     8 x 25 = 200
=========  =========================================  ============

Per-cell release is needed, since 384 exceeds the buffer. The allocation point matters: a writer that
allocated its next cell with the first word of the current one would hold one cell more, 8 x 26 = 208, which
does not fit beside a reserve of 56.

Store and forward keeps each egress port behind its ingress port by the wire time of the longest frame
received since the ingress last fell idle, 1,542 byte times once a maximal frame has passed. The port holds
the cells of the frames received in that time, plus the writer's current cell. Frames whose cells cover no
more line time than their wire time (64 ⌈L/64⌉ <= L + 24, so that their cost C in the priority envelope is
W) therefore hold at most 25 cells a port in any mix, and the bulk working set of a permutation of such
frames is 8 x 25 = 200 cells.

Other bulk traffic at line rate can exceed the buffer. Behind a maximal frame, an ingress port completes up to
17 frames of 65 bytes (two cells each in 89 byte times), so a port holds up to 35 cells and eight ports 280.
Two ingress ports alternating frames onto two egress ports hold 72 cells for each such pair. The two frames on
the wires and the frame queued behind one of them hold 72 cells less what the wires have passed, and the two
frames being received hold what the wires have passed. Four such groups need 288 cells. In both cases bulk
frames meet the reserve and are dropped and counted (``RX_DROP``), and priority frames are unaffected.

Priority traffic envelope
-------------------------

Each priority frame is counted by its cost, the larger of its wire time and the line time of its cells:

    C = max(L + 24, 64 ⌈L/64⌉) byte times

The cost accrues evenly while the frame is received. The envelope, for each egress port, is:

* Any frame up to 1,518 bytes without FCS may be a priority frame.
* In any interval of τ byte times, the priority frames for the port accrue a cost of at most τ + β, with the
  burst β = 256 byte times (20.48 us).

The cost is the line rate with cell rounding included. A frame whose cells cover more line time than its wire
time can therefore be sent only at a reduced rate:

================================  ========  =====  =====  =====  ===================
Priority frames to one port       L         Cells  W      C      Largest share of
                                                                 line rate
================================  ========  =====  =====  =====  ===================
minimal frames                    60        1      84     84     100%
frames of 120 bytes               120       2      144    144    100%
frames just over one cell         65        2      89     128    70%
maximal frames                    1,518     24     1,542  1,542  100%
================================  ========  =====  =====  =====  ===================

k frames that arrive for one port at the same time exceed its line rate by the cost of k - 1 of them. The burst
of 256 therefore admits one extra frame of up to 232 bytes, or two extra frames of up to 104 bytes, at any
moment. The failing case of the design review, seven maximal GOOSE frames for one port at once, exceeds the
line rate by 6 x 1,542 = 9,252 and lies outside the envelope. Frames lost outside it are counted in
``PRIORITY_LOST``.

No header word is stored with a frame. With an 8-byte header, a minimal frame would take two cells and cost
128 instead of 84, so minimal priority frames at line rate would exceed any burst.

Reserve
-------

The worst moment starts when bulk frames hold their limit of 256 - ``RESERVE`` cells, every egress port has
just begun a maximal bulk frame (24 cells, 1,542 byte times), and priority traffic at the edge of the envelope
starts for every egress port. From then on no bulk cell is allocated, and no priority frame is lost while the
priority cells allocated exceed the cells given back by no more than ``RESERVE``. The bulk frame on a wire
gives its cells back at the line rate while the priority frames wait behind it, so the blocking time costs
nothing beyond rounding. For one egress port, s byte times after its bulk frame started:

==========================================================  ================================
Term                                                        Cells
==========================================================  ================================
priority cells allocated                                    at most (s + β) / 64
bulk cells given back (each once its last byte has left,    at least (s - 8) / 64 - 1
after the 8 preamble bytes)
excess while the bulk frame is sent                         below (β + 8) / 64 + 1
excess once it has gone (backlog cost at most β + 1,542,    below (β + 6) / 64 + 2
all 24 cells back, one cell partly read)
excess of a port that was idle (cut-through reader 75 byte  below (β + 75) / 64 + 1
times behind its writer, one cell partly read)
==========================================================  ================================

Each frame being received may also hold one cell allocated ahead of its accrued cost (its next cell is
allocated 8 byte times before its first byte arrives), and at most eight frames are received at once. The
reserve is therefore:

    ``RESERVE`` >= 8 x ⌊β/64 + 2.2⌋ + 8 = 8 x 6 + 8 = 56 cells

The derivation gives 56, the value of ``RESERVE_DEFAULT``. It fits beside the bulk working set exactly:

    200 + 56 = 256 cells

so the package value holds with no cell to spare on either side. A larger reserve costs bulk line rate, and a
smaller one narrows the burst. Each further 8 cells of reserve would admit 64 more byte times of burst.

The sum over eight egress ports is an upper bound. Eight ingress ports cannot raise the bursts of all eight
egress ports at once, and the bound does not use that. It does assume that the bulk frame blocking an egress
port is sent to that port alone, as in a bulk permutation. A bulk frame copied to m ports gives its cells back
once while it blocks m ports, which needs (m - 1) x 24 more cells for maximal frames. The reserve does not hold
that, so the priority guarantee is given for bulk masks of one port each. The reset value of ``BULK_MASK``
(all other ports) floods bulk frames and is meant to be replaced by the host.

Descriptor queues
-----------------

A slot is taken in each target queue when a frame is classified (after about 20 bytes) and given back when
the egress port takes the frame. An egress port takes a frame only at a frame boundary.

Priority queue: a maximal bulk frame may start on the wire while priority frames for the same port are
classified but not yet queued, which is at most 64 byte times before their first cell completes. The next
boundary comes 1,542 byte times later. Frames starting in a window of 64 + 1,542 - 20 = 1,586 byte times hold
slots at that boundary, and each costs at least 84:

    ``PRIORITY_QUEUE_DEPTH`` >= ⌊(1,586 + β) / 84⌋ + 1 = ⌊21.9⌋ + 1 = 22

Bulk queue: in a permutation, a maximal frame is sent while minimal frames from the same ingress port complete
every 84 byte times behind it. By the next boundary, 1,542 byte times later:

    ``BULK_QUEUE_DEPTH`` >= ⌊1,542 / 84⌋ = 18

Both package values of 8 are too small. With 8 priority slots, minimal priority frames at line rate behind one
maximal bulk frame lose copies after 8 x 84 = 672 byte times, and with 8 bulk slots, minimal bulk frames
behind one maximal frame are dropped in a permutation at line rate. The derived depths are 22
(``PRIORITY_QUEUE_DEPTH``) and 18 (``BULK_QUEUE_DEPTH``). A frame whose queue is full is removed from that
port's mask and counted in ``DROPPED_COPIES``, and in ``PRIORITY_LOST`` if it is a priority frame. A multicast
frame keeps its other ports, and its reader count covers only the ports that got a slot.

Tests
-----

The bench's ``workload`` run offers all eight ports at line rate both ways with the bulk masks as a
permutation and priority traffic within the envelope, and reports the priority frames lost. The ``overload``
run exhausts the buffer with bulk traffic that is not a permutation and compares the drops with the reference
model. The ``forwarding`` run covers multicast frames that meet a full queue.
