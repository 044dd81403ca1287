Cell protocol check
===================

The buffer manager (``bufmgr``) shares each 64-byte cell between one ingress writer and up to seven egress readers,
and a reader may trail the writer by less than a word. The rules below were settled by two Murphi models, checked
before the RTL of ``bufmgr`` was written. The RTL keeps every rule in this document, and each counterexample is
taken up as a directed test of the top-level testbench.

Rules for the RTL
-----------------

Writing a cell:

1. Each ingress port holds a current cell and a next cell. The next cell is requested when the first word of the
   current cell is written and is retried every cycle while it is refused. A bulk request is granted only while
   more free cells than ``RESERVE`` remain, so that ``RESERVE`` cells stay free afterwards. A priority request is
   granted while any cell is free.
2. The word that completes a cell, either its eighth word or the frame's last word, carries the frame-end mark and
   the CRC status from the receive side. The link entry of the cell is therefore fixed by that word and is written
   exactly once between the cell's allocation and its release.
3. The published word count of a port is raised only when the bank write of that word has been performed, not
   when the word enters the crossbar.
4. A cell is closed, and the published position moves to the next cell, only when all its bank writes are performed
   and its link write has won arbitration into the link pipeline's request register. Closing in the same cycle as
   the grant is allowed; closing earlier is not (see the first counterexample).
5. The published position of a port names a cell only while a frame is being written (a valid bit). At the frame's
   end it is invalidated, so every reader of that frame sees its last cell closed.
6. A priority frame is queued when its first cell is closed, or at its end if it has one cell. A bulk frame is
   queued when its last cell is closed.
7. If a frame continues past a full cell and the port has no next cell, a bulk frame is dropped. A priority frame is
   truncated: its current cell gets an end entry with the error flag, the egress port sends it with its FCS
   inverted, and the rest of the frame is discarded.

Reading a cell:

8. A reader reads word w of cell c only if c is the published current cell of the frame's ingress port and w is
   below the published count, or c is closed and w is below the cell's valid word count from its link entry.
9. A reader that finds its cell closed before it has read all eight words first reads (peeks) the cell's link entry
   for the end flag and the valid count. Without this, the words after the frame's end in its last cell would be
   read.
10. A reader passes a cell with one read-modify-write that decrements the reader count and returns the whole entry.
    The next cell, the end flag and the error flag are taken from that returned entry, never from a separate read.
11. The decrement is requested only when the cell is closed and every bank read of the cell by this reader has been
    performed (sampled by the bank). A read still queued in the crossbar would otherwise see the cell after its
    release and reuse.

Releasing cells:

12. Every return of a cell to the free list comes from the modify stage of the link pipeline: the decrement that
    brings the count to zero, or a release of a dropped frame. The free list has exactly one write source.
13. A dropped bulk frame is released only when all its bank writes are performed. Its cells are walked from the head
    cell, each release returning the next cell from the entry it reads; the last cell, whose entry was not written,
    is released without a read. One release walk per ingress port runs at a time; a second drop on the port waits,
    while the port's next frame may start.
14. A frame accepted by no queue, or that gets no first cell, is discarded whole and uses no cell.

Link pipeline:

15. Requests (ingress link writes, peeks, decrements, releases) are arbitrated one per cycle into the request
    register. The SRAM is read through port A from the request register. The read data is registered in the next
    cycle, and the modify stage computes the new entry and writes it through port B one cycle after that.
16. The pipeline has no stall. It has exactly two bypasses, both into the register that captures the SRAM read data:

    * from the modify stage, when it writes the same entry (a link write or a decrement), with its new entry;
    * from a last-write register that holds the cell and entry written in the previous cycle, when the read was
      sampled at the same clock edge as that write. The 256x16 two-port SRAM's read data is taken as undefined when
      port A reads the entry that port B writes in the same cycle.

    The modify-stage bypass takes precedence, because it carries the younger value.
17. A peek and a release write nothing and are never a bypass source. A final release neither reads nor writes.

Models
------

Both models are in ``formal/``. ``make -C formal model`` generates each verifier with rumur, compiles it with
``-O2 -mcx16``, runs it with four threads and a limit of five minutes, and fails when a run errs, times out or ends
without a verdict. Deadlock is checked as a state with no enabled rule, and a liveness property requires that from
every reachable state all traffic can drain.

Message model (``cell_protocol.m``): ingress writers, their crossbar word buffers and bank writes, the allocator and
free list, the published positions, the descriptor queues with slot reservation, the drop release walk, the link
RAM as an ordered request queue whose requests are performed whole, and egress readers with one outstanding bank
read each. A response or a write that its receiver does not expect in its state is an assertion failure. Each
written word carries its ingress port, its index in the frame and a last-word mark, and a released cell's words and
entry are made undefined, so any read of an unwritten or recycled word fails.

Pipeline model (``link_pipeline.m``): the link pipeline cycle by cycle, with its request, read, modify and
last-write registers, the SRAM contents and the free list. Its requesters follow the protocol but with free timing:
one ingress port writes frames of one or two cells for one to three readers or for a drop, readers peek and
decrement closed cells, and a release walker frees dropped frames. Each granted request records the entry as an
ideal table would hold it at its grant, and the modify stage checks that it sees exactly that entry.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - ``cell_protocol``
     - 2 cells of 2 words, 2 ingress ports, 2 readers, frames of 1 to 3 words, queues 1 deep, ``RESERVE`` 1
     - 232,793
     - 8 s
     - no error
   * - ``cell_protocol_deep``
     - as above with 3 cells and 1 ingress port
     - 3,474,410
     - 95 s
     - no error
   * - ``link_pipeline``
     - 2 cells, 3 readers, frames of 1 or 2 cells
     - 478,100
     - 37 s
     - no error

Run times are for four threads on the build machine. The properties checked are the following:

* ownership: a cell is allocated only from the free list, belongs to one frame, is written only by its own port,
  is freed only while in a frame and never twice, and with all traffic drained every cell is free or held as a
  port's spare cell;
* data: a reader reads only written words of its own frame, in frame order, ends exactly at the frame's last word,
  and sends an errored end entry only for a priority frame;
* link entries: written once per allocation, never peeked, decremented or walked before they are written, and the
  reader count never goes below zero;
* pipeline: every peek, decrement and release sees the entry as it stood at its grant;
* deadlock freedom and draining, as above.

What the models leave out
-------------------------

The two-port message model with three cells ran past five minutes (more than 17 million states after 150 s and still
growing), so it was cut into the two configurations above. Cross-port cell reuse is covered with two cells, and a chain of
three cells (two frames in the buffer while a third starts) with one port. No configuration has two ingress ports
with three cells.

* Frame order across frames is not checked; the descriptor queues are FIFOs by construction. Word order within a
  frame and along its cell chain is checked.
* Written words carry no frame number, so a mix-up between two frames of the same port whose words have the same
  index would pass the data check. Released words and entries are made undefined, which catches every recycled
  word seen in these runs.
* The byte count within the last word, the error flag's value for a frame that ended bad, the descriptor contents
  beyond port and head cell, PTP stamping and the CRC stomp are not modelled.
* Crossbar arbitration is reduced to one word buffer per port and one outstanding read per reader; latency is free.
* In the pipeline model a reader serves one frame at a time and frames start only when enough readers are idle.
* The link pipeline's registers are checked in the pipeline model only; the message model treats each link request
  as performed whole, in grant order, which is what the pipeline model proves.

Counterexamples and directed tests
----------------------------------

Each bug below was planted in a copy of a model. ``make -C formal planted`` applies the patches in
``formal/planted/``, runs the planted verifiers and prints which were caught. The target fails by design; its last
line must read ``planted bugs caught: 2 of 2``.

.. list-table::
   :header-rows: 1

   * - Planted bug
     - Failure
     - Trace
   * - cell closed before its link write is granted (rule 4)
     - ``peek of an entry not yet written``
     - a one-cell priority frame ending bad is closed and queued; its reader finds the cell closed and peeks before
       the link RAM has performed the write
   * - no last-write bypass (rule 16)
     - ``stale or undefined link data``
     - a two-cell frame's first link write is granted, one cycle stays idle, and the reader's decrement of that
       cell is granted two cycles after the write, so its read meets the write at one clock edge. A dropped
       two-cell frame whose release follows its link write by two cycles gives the same failure.

Both traces become directed tests of the top-level testbench, run under full bank contention and also on idle
ports:

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus at the pins
     - Expected
   * - step right after close
     - A listed priority GOOSE frame on port 0 to idle ports 1, 2 and 3 (one entry, mask of three ports), in turn
       60, 64, 65, 120, 121 to 124 and 1,518 bytes long, and the same frames with a bad FCS. Egress ports are idle,
       so each reader waits at every cell end and its decrement follows the link write by one or two cycles; the
       three readers' decrements of one cell follow each other back to back.
     - every copy is received on ports 1 to 3 unchanged (bad frames with an inverted FCS), no underrun, and
       ``FREE_CELLS`` returns to its idle value after each frame
   * - short frame end
     - Priority frames of 8 to 64 bytes on ports 0 and 4 together, to idle ports 2 and 6, back to back at minimum
       gap, half of them with a bad FCS.
     - no byte after a frame's end is sent; bad frames leave with an inverted FCS; ``FREE_CELLS`` returns to its
       idle value
   * - drop release
     - Bulk frames of 65 to 128 bytes with a bad FCS on ports 0 and 1, interleaved with good bulk frames on the
       same ports to ports 2 and 3; then bulk frames from ports 0 to 3 into port 4 until the reserve stops bulk
       allocation, followed by a priority frame into port 4.
     - bad and reserve-refused frames are dropped and counted, every good frame is delivered, the priority frame
       is not lost, and ``FREE_CELLS`` returns to its idle value once traffic stops
