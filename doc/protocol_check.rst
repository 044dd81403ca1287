Cell protocol check
===================

The buffer manager (``bufmgr``) shares each 64-byte cell between one ingress writer and up to seven egress readers,
and a reader may trail the writer by less than a word. The rules below are the cell protocol as the RTL of
``bufmgr`` implements it. The message model checks the protocol, and the pipeline model checks the link pipeline of
the RTL cycle by cycle. Each counterexample is taken up as a directed test of the top-level testbench.

Rules for the RTL
-----------------

Writing a cell:

1. A frame's first cell is allocated with the bank write of its first word if any cell is free, before the frame is
   classified. A frame that finds no free cell is discarded whole and uses no cell.
2. The next cell is allocated in the cycle in which the last word of the current cell is written, and only if the
   frame continues. The request is made once and is not retried. A bulk frame, or one not yet classified, is granted
   a cell while more than ``RESERVE`` cells are free (the count includes the cell to be taken), so that the reserve
   stays free. A priority frame is granted a cell while any cell is free.
3. If the next cell is refused, the frame stops at the end of its current cell. A bulk frame is dropped. A priority
   frame is cut short: its current cell gets an end entry with all eight words valid and the error flag, the egress
   port sends it with its FCS inverted, the rest of the frame is discarded, and the frame is counted in
   ``PRIORITY_LOST``.
4. A bulk frame that began while no more than ``RESERVE`` cells were free, a frame that no queue accepted, and a bulk
   frame that ends bad are still written, and are dropped at their end. A priority frame that ends bad is sent with
   its FCS inverted if it was queued, and is dropped otherwise.
5. The word that completes a cell, either its eighth word or the frame's last word, fixes the cell's link entry.
   The link entry is written once between the cell's allocation and its release, also for a frame that is dropped
   at its end. The last cell of a frame stopped by a refused allocation gets no link entry.
6. The published word count of a port is raised with the grant of the word's bank write. The bank samples the
   write one cycle later, and a read granted in that cycle reaches the bank one cycle after the write, so a reader
   never reads ahead of the write.
7. The frame's last word, and the last word of a cell that is cut short, are published only with the end entry. A
   reader therefore reads them only after its peek.
8. A cell is closed, and the published position moves to the next cell, when its link write is granted. The link
   write waits until the cell's last word is granted its bank write and the frame is classified.
9. The published position of a port names a cell only while a frame is being written or its last link write waits
   (a valid bit). At the frame's end it is invalidated, so every reader of that frame sees its last cell closed.
10. A priority frame is queued once the link write of its first cell is granted, or at its end if it has one cell.
    A bulk frame is queued at its end once its last link write is granted.

Reading a cell:

11. A reader that enters a cell compares it once with the published positions of all ports. It reads word w of an
    open cell only while w is below that writer's published count, and treats the cell as closed from the grant
    of that writer's next link write.
12. A reader peeks the link entry of a cell once the cell is closed and before it reads the remaining words. The
    end flag, the last valid word and the error flag are taken from the peek. A reader that has read all eight words
    of a cell while it was open passes it without a peek.
13. A reader passes a cell with one read-modify-write that decrements the reader count, and takes the next cell
    or the frame end from the entry that the pass reads. The pass is issued after the bank read of the cell's last
    word is granted. The release follows that bank read by at least three cycles.

Releasing cells:

14. Every return of a cell to the free list comes from the data stage of the link pipeline: the pass that finds a
    count of one, or a release of a dropped frame. The free list has exactly one write source.
15. A dropped frame is released only when its last link write is granted. Its cells are walked from the head cell,
    each release returning the next cell from the entry it reads. The last cell is released without a read. One
    release walk per ingress port runs at a time, and a second drop on the port waits for it.

Link pipeline:

16. Ingress link writes, reader requests (peeks and passes) and walker requests (walk steps and final releases) are
    arbitrated one per cycle into the issue register. A link write goes first, and readers and walkers take turns
    behind it. A peek, pass or walk step reads port A of the 256x16 two-port SRAM from the issue register, and its
    read data is registered in the read data register. In the data stage a link write writes its entry through port
    B, a pass writes the decremented count back through port B, and the last pass of a cell, a walk step or a final
    release returns the cell to the free list. The last pass writes nothing back, and a final release reads nothing.
17. No request is held back. The SRAM's read data is undefined when port A reads the entry that port B writes at the
    same edge, so the read data register takes the data stage's entry when the data stage writes the same cell (a
    read one cycle behind the write, whose port A read came an edge early), else the entry written at the previous
    edge when it is the same cell (a read two cycles behind, whose port A read met the write), else port A. A read
    three or more cycles behind a write finds the new entry in the SRAM. Passes of one cell may follow each other
    in consecutive cycles.

Models
------

Both models are in ``formal/``. ``make -C formal model`` generates each verifier with rumur, compiles it with
``-O2 -mcx16``, runs it with four threads and a limit of five minutes, and fails when a run errs, times out or ends
without a verdict. Deadlock is checked as a state with no enabled rule, and a liveness property requires that from
every reachable state all traffic can drain.

Message model (``cell_protocol.m``): ingress writers, their crossbar word buffers and bank writes, the allocator and
free list, the published positions, the descriptor queues with slot reservation, the drop release walk, the link
RAM as an ordered request queue whose requests are performed whole, and egress readers with one outstanding bank
read each. A writer takes its first cell with its first word and its next cell with the last word of each full
cell, once, and stops the frame when the cell is refused. A reader peeks every closed cell and moves on from the
peeked entry without waiting for its pass. A response or a write that its receiver does not expect in its state is
an assertion failure. Each written word carries its ingress port, its index in the frame and a last-word mark, and
a released cell's words and entry are made undefined, so any read of an unwritten or recycled word fails.

Pipeline model (``link_pipeline.m``): the link pipeline of rules 16 and 17 cycle by cycle, with the issue register,
the SRAM output, the read data register and its two bypasses, the data stage with its port B write and releases,
the register of the last write, the SRAM contents and the free list. A read of the entry that port B writes at the
same edge returns undefined data. The requesters are those of the RTL with free timing: one ingress port writes the
link entries of frames of one or two cells for one to three readers or for a drop, readers peek and pass closed
cells, and a walker releases dropped frames. The arbiter grants the link write first and lets the walker and the
readers take turns as the RTL does. A walker requests in every cycle in which it walks and is free again when its
final release is granted. Each granted request records the entry as an ideal table would hold it at its grant,
and the data stage checks that it reads exactly that entry.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - ``cell_protocol``
     - 2 cells of 2 words, 2 ingress ports, 2 readers, frames of 1 to 3 words, queues 1 deep, ``RESERVE`` 0
     - 292,078
     - 8 s
     - no error
   * - ``cell_protocol_deep``
     - as above with 3 cells, 1 ingress port and ``RESERVE`` 1
     - 3,511,836
     - 94 s
     - no error
   * - ``link_pipeline``
     - 2 cells, 3 readers, 1 ingress port and 1 walker, frames of 1 or 2 cells
     - 163,552
     - 8 s
     - no error

Run times are for four threads on the build machine. The properties checked are the following:

* Ownership. A cell is allocated only from the free list, belongs to one frame, is written only by its own port,
  and is freed only while in a frame and never twice. With all traffic drained every cell is free.
* Data. A reader reads only written words of its own frame, in frame order, ends exactly at the frame's last word,
  and sends an errored end entry only for a priority frame.
* Link entries. An entry is written once per allocation and never peeked, decremented or walked before it is
  written, and the reader count never goes below zero.
* Pipeline. Every peek, pass and walk step reads the entry as it stood at its grant.
* Deadlock freedom and draining, as above.

What the models leave out
-------------------------

The two-port message model with three cells runs past five minutes (more than 41 million states after 300 s, with
no error found up to then), so it is cut into the two configurations above. Cross-port cell reuse is covered with
two cells, and a chain of three cells (two frames in the buffer while a third starts) and the reserve with one port.
No configuration has two ingress ports with three cells.

* Frame order across frames is not checked, since the descriptor queues are FIFOs by construction. Word order within a
  frame and along its cell chain is checked.
* Written words carry no frame number, so a mix-up between two frames of the same port whose words have the same
  index would pass the data check. Released words and entries are made undefined, which catches every recycled
  word seen in these runs.
* The byte count within the last word, the error flag's value for a frame that ended bad, the descriptor contents
  beyond port and head cell, PTP stamping and the CRC stomp are not modelled.
* Crossbar arbitration is reduced to one word buffer per port and one outstanding read per reader, and latency is
  free.
* The message model peeks every cell and moves a reader on from its peeked entry once the pass is queued. The RTL
  takes the next cell from the pass's read, and a reader that has read a whole cell while it was open passes it
  without a peek (rule 12). The pipeline model covers both, and checks that every pass reads the entry as granted.
* In the pipeline model a reader serves one frame at a time and frames start only when enough readers are idle.
  Frames have at most two cells, so a reader meets an open cell only at the frame's end cell, and a pass without a
  peek is allowed for any cell that is not the frame's end.
* The pipeline model has one ingress port and one walker, and a new dropped frame waits until the walker is free
  instead of in a drop slot. Among several requesting readers it lets any one win, which includes the RTL's
  round-robin order. Requests come at any time that the protocol allows, which includes times that the RTL's
  latencies rule out (a walk step two cycles after the cell's link write, for instance).
* The link pipeline's registers are checked in the pipeline model only. The message model treats each link request
  as performed whole, in grant order.
* The message model classifies a frame when it starts. A frame that the RTL has not classified by the end of its
  first cell is given a cell as a bulk frame, and one whose link entry still waits for its class at the next cell
  end is given up. Neither case is modelled.
* The message model issues a pass once the last bank read of the cell is performed. The RTL issues it at the read's
  grant and relies on the latency of rule 13.
* The pipeline model's entries hold the next cell, the end flag and the reader count. The last word, byte count,
  error and stamp fields travel with them unchanged and are not modelled.

Counterexamples and directed tests
----------------------------------

Each bug below was planted in a copy of a model. ``make -C formal planted`` applies the patches in
``formal/planted/``, runs the planted verifiers and prints which were caught. The target fails by design, and its last
line must read ``planted bugs caught: 3 of 3``.

.. list-table::
   :header-rows: 1

   * - Planted bug
     - Failure
     - Trace
   * - cell closed before its link write is granted (rule 8)
     - ``peek of an entry not yet written``
     - a one-word priority frame is closed and queued before its link write is granted, and its reader finds the
       cell closed and peeks before the link RAM has performed the write
   * - no bypass of the last write (rule 17)
     - ``stale or undefined link data``
     - a dropped two-cell frame has the link writes of both cells granted in consecutive cycles, and the walk step
       of its first cell is granted in the next cycle, so its port A read meets the first link write at one edge
   * - no bypass of the data stage (rule 17)
     - ``link data differs from the entry at grant``
     - a dropped two-cell frame is walked and its first cell is taken by a one-cell frame for one reader, whose peek
       is granted in the cycle after the link write, reads port A an edge before the write and returns the entry of
       the dropped frame

The walk step of the second trace cannot follow a link write that closely in the RTL, but a peek or a pass can: a
reader waiting at a cell end peeks in the cycle after the cell's link write is granted, and two more readers of the
same cell peek in the two cycles after it, and their passes of one cell may come in consecutive cycles. The kit's
behavioural model of the SRAM returns the old entry for a read that meets a write, so a bench run sees a missing
bypass only as a stale entry. With the last-write bypass removed from the RTL, the bench runs reset_chip, spi,
cut_through, forwarding and filter fail, and without the data stage's bypass workload, reset_chip, cut_through,
forwarding, bist and overload fail. The traces become the directed tests below, at the chip's pins, run under full
bank contention and also on idle ports. Step right after close serves the three traces. The tests for a refused
cell cover the two paths that the allocation at the last word of a cell adds. The last column names the bench run
that contains the test.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus at the pins
     - Expected
     - Bench run
   * - step right after close
     - A listed priority GOOSE frame on port 0 to idle ports 1, 2 and 3 (one entry, mask of three ports), in turn
       60, 64, 65, 120, 121 to 124 and 1,518 bytes long, and the same frames with a bad FCS. Egress ports are idle,
       so each reader waits at every cell end, the three peeks of a cell follow its link write by one, two and three
       cycles, and the three passes of a cell follow each other back to back.
     - every good copy is received on ports 1 to 3 unchanged, bad frames of more than 64 bytes leave with an
       inverted FCS and bad frames of up to 64 bytes are dropped, no underrun, and ``FREE_CELLS`` returns to its
       idle value after each frame
     - cut_through
   * - short frame end
     - Priority frames of 8 to 64 bytes on ports 0 and 4 together, to idle ports 2 and 6, back to back at minimum
       gap, half of them with a bad FCS.
     - no byte after a frame's end is sent, bad frames are dropped, and ``FREE_CELLS`` returns to its idle value
     - cut_through
   * - drop release
     - Bulk frames of 65 to 128 bytes with a bad FCS on ports 0 and 1, interleaved with good bulk frames on the
       same ports to ports 2 and 3; then bulk frames from ports 0 to 3 into port 4 until the reserve stops bulk
       allocation, followed by a priority frame into port 4.
     - bad and reserve-refused frames are dropped and counted, every good frame is delivered, the priority frame
       is not lost, and ``FREE_CELLS`` returns to its idle value once traffic stops
     - overload
   * - bulk cell refused
     - ``RESERVE`` set to 254, then bulk frames of 64, 65, 128, 129 and 1,518 bytes without FCS from port 0 to idle
       port 1 (``BULK_MASK`` of port 0 names port 1 only), one at a time, then ``RESERVE`` set back to 56.
     - frames of up to 128 bytes are delivered. The first cell end of a longer frame finds 255 free cells, more
       than the reserve, and allocates, the second finds 254 and stops the frame, which is dropped and counted in
       ``RX_DROP``. ``FREE_CELLS`` reads 256 after each frame.
     - not yet in the testbench
   * - priority cell refused
     - Listed priority frames of 1,518 bytes from ports 1 to 7 to port 0 back to back at minimum gap, for ten frame
       times, so the buffer runs out of cells.
     - every frame on port 0 is either whole with a good FCS or cut at a multiple of 64 bytes with an inverted FCS.
       ``PRIORITY_LOST`` counts each frame cut, lost without a first cell or without a queue slot, and
       ``FREE_CELLS`` returns to 256 once traffic stops.
     - not yet in the testbench
