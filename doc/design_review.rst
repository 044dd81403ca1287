Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundary and the corners, the clock and power plans, and the design's own
hazards. Findings R1 to R11 come from that review and A to E from a second review of the same kind; F to J were
found later, in the models, the bench and sign-off's runs, K to O in a review of the closing runs, P and Q in the
clean rebuilds, R to U in the work on release 1.1, E1 to E4 in a review of ECO 1 (release 1.2) before its
work began, G1 to G5 in a review of the 125 MHz grade (release 2.0) before its work began, V1 to V3 in the repair of
release 1.2's RTL at the chip's pins (release 1.3), and V4 in the grade's own checks on the repaired RTL. Bench runs are named by their ``+test`` name and flow runs
by their make target.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - SPI reset released by a synchronizer on ``spi_sck``. The first two SCK edges of a transaction find the
       shift logic in reset, so every byte is misaligned, and a write whose select rises 10 ns after its last
       bit is cleared before the core takes it.
     - serious
     - The select clears only the bit counter and shift register, released as recovery against the first SCK
       edge. The chip reset of the SPI logic is released on ``clk_core`` while the select is high, and a
       completed write is held in registers the select does not clear.
     - ``spi``, ``reset_chip``
   * - R2
     - A 124-byte priority frame cut through to an idle port underruns, because its reader waits for link
       entries written only at the frame end or at the first word of the next cell.
     - serious
     - Reads are gated word by word on each ingress port's published write position. The next cell is allocated
       and linked with the last word of the current cell, and a link entry is needed only to step cells and at
       the frame end.
     - ``cut_through``
   * - R3
     - A listed GOOSE frame whose entry has the bulk class goes to the ingress port's bulk mask instead of its
       entry's mask.
     - serious
     - Every listed frame uses its entry's mask less the ingress port. The class selects only the queue,
       cut-through and the reserve rule.
     - ``forwarding``
   * - R4
     - A partition spanning the core leaves 80 um strips and a north channel needing about 93% of its tracks.
     - serious
     - Bank pinwheel around a central crossbar with a mouth at each junction, a partition of about 1.2 mm square
       and a ring of about 300 um, each mouth sized from its wire count at 60% of the tracks.
     - ``make swcore-place``, ``make swcore-check-floorplan``, ``make bombarral-place``, global route in ``make
       signoff``
   * - R5
     - The pad ring needs at least 2.40 mm and the die is the core plus about 0.67 mm, so a 2.4 mm die leaves a
       1.73 mm core at 62%.
     - serious
     - Outline derived from the pad frame's figures and the routed cell area at RTL freeze: a 2.88 mm die
       at 52.98% (Chip floorplan, section Outline).
     - ``make check-utilization`` on the final layout, 52.97% (run ``bombarral_freeze_01``)
   * - R6
     - The 4 mA transmit pad takes 8.6 ns into 10 pF at the slow corner, which leaves too little of 12 ns for
       the clock path.
     - serious
     - ``sg13g2_IOPadOut16mA`` (4.27 ns), chosen over the 30 mA cell by the switching estimate, which also keeps
       five I/O supply pads per rail.
     - RMII output slack in ``make signoff-chip``, ``scripts/switching_estimate.py``
   * - R7
     - An RMII reset alone drops a Gray write pointer to zero in one step, and the core side samples a mixed
       code and reads stale bytes.
     - serious
     - Each asynchronous FIFO is reset as a unit from the OR of both resets, both pointers restart together,
       each side holds ready low until the other is out of reset, and the surviving side ends its frame as bad.
     - ``reset_rmii``, ``reset_core``
   * - R8
     - BIST started over SPI under traffic sends march data with a valid FCS, frees cells twice and invalidates
       the table.
     - serious
     - A start is accepted only while the core switching reset is held, which stays held after the test until
       the host releases it. The table clears after the release.
     - ``bist``
   * - R9
     - Seven ports each send a maximal priority frame to one egress port in turn, 504 cells against 256, and no
       reserve can be derived without a burst bound.
     - serious
     - Priority envelope stated (Buffer budget). ``RESERVE`` = 56 derived and fitted beside the 200-cell bulk
       working set. The derivation gives queue depths of 22 (priority) and 18 (bulk), above the package's 8.
     - ``workload``, ``overload``
   * - R10
     - A time base at the centre and a ``clk_ref`` trunk cannot cross the partition.
     - minor
     - Time base in the ring with a local copy in each port, and the ``clk_ref`` trunk around the partition.
     - RMII input and output timing in ``make signoff-chip``, ``ptp``
   * - R11
     - The keep-out faces about four pad slots at the north-east, so RMII pads of ports 4 and 7 would sit 350 um
       from their registers.
     - minor
     - Slow pads take those ends: the extra IOVSS, ``spi_miso`` and ``irq`` on the north, the extra IOVDD and
       the SPI inputs on the east.
     - ``make bombarral-floorplan`` (pad map), ``make check-keepout`` on the final layout
   * - A
     - A bulk frame on each egress port makes line-rate priority traffic overflow the buffer, because a header
       word makes a 60-byte frame take two cells.
     - serious
     - No header word is stored: a 60-byte frame takes one cell, the ingress time travels inside the PTP
       correction field and the stamp time stays at the port. The envelope counts cell rounding and includes the
       blocking of one maximal bulk frame.
     - ``workload`` (the case itself: every egress port starts a maximal bulk frame and 64-byte GOOSE frames
       follow at line rate), ``overload``
   * - B
     - A multicast frame meets one full descriptor queue.
     - serious
     - Slots are reserved at classification. A port without a slot is removed from the mask and the reader count
       and counted in ``DROPPED_COPIES``, and the other ports still get the frame.
     - ``forwarding``, ``overload``
   * - C
     - The PTP egress time is taken before the transmit FIFO, so the residence time misses the FIFO's delay.
     - serious
     - The egress time is the transmit SFD event returned from the RMII side. The FIFO is shallow enough that
       the event arrives before the correction field is sent.
     - ``ptp``
   * - D
     - The APPID filter looks up uninitialized SRAM after power-up.
     - serious
     - The filter clears both ways after every release of the core switching reset, and no frame is accepted
       before the clear is done.
     - ``reset_chip``, ``reset_core``, ``filter``, ``bist``
   * - E
     - A second stamped frame overwrites the first frame's stamp record, so the host pairs times of two frames.
     - serious
     - Records are held until the host clears them. A later frame sets ``missed`` and leaves the record, and
       both records carry the frame's tag, its first cell number.
     - ``ptp``
   * - F
     - The partition planned at 1.1 to 1.3 mm cannot hold its real cells: placement of the RTL in 1.18 mm stops
       at 117% utilization, since the derived queue depths and the scan flops were not in the estimate.
     - serious
     - The side is derived from the placed cell area after scan, at 65% row density beside the SRAMs and their
       halos: 1,421.28 um. The chip outline follows from the ring the port units need around it.
     - runs swcore_place_01, swcore_place_02, bombarral_place_03
   * - G
     - The select falls 30 ns after ``rst_n`` rises. The SPI logic is still in reset at the first SCK edges, so
       the first read returns its data one bit late.
     - serious
     - The host keeps the select high for 100 ns after ``rst_n`` rises, as between transactions; the interface
       states it.
     - ``spi``, ``reset_chip``
   * - H
     - A peek of a link entry meets the write of that entry's new reader count in the same cycle. The two-port
       SRAM gives no defined read data then, though its behavioural model returns the old data.
     - serious
     - A last-write bypass takes the written value; the pipeline model checks the RTL's link pipeline with both
       bypasses, and a model without them fails.
     - make -C formal model, ``cut_through``, ``forwarding``
   * - I
     - With ``test_mode`` high and ``scan_en`` low, the clock gates' test enable holds them open, so the RX FIFO
       entries are overwritten on every edge and no frame is received.
     - minor
     - Closed by ECO 1 (release 1.2): every gate's test enable is ``scan_en``, so in test mode with ``scan_en``
       low each gate follows its enable and frames are forwarded. Release 1.1 held every gate open in test mode
       and left forwarding there undefined.
     - ``test_mode`` and ``reset_chip`` on the patched RTL and the ECO netlists (sign-off's bench and gatesim of
       ``swcore_eco1`` and ``bombarral_eco1``); ``make eco1-scan-shift``, whose capture cycle shows a gated
       register with its enable low keeping its value (run release_05)
   * - J
     - Synthesis gave each test-mode reset bypass a consensus term that passed ``rst_n`` with ``test_mode``
       low, so ``rst_n`` reached 3,739 registers past their reset synchronizers in the netlist.
     - serious
     - The bypasses are a mux cell of their own (``reset_mux``).
     - sign-off's crossing check on the final layout (run ``bombarral_freeze_01``)
   * - K
     - The select's path into ``u_reset.u_select_sync`` carries the specification's SCK-referenced input delay of
       90 ns, so no bound of one core period can hold it. It was removed by a false path, which the crossing check
       counts as an unbounded crossing (``constrained``, ``crossings/func`` and ``crossings/bist``).
     - minor
     - The path is bounded at 98.5 ns from the SCK edge: the 90 ns board delay and 8.5 ns, one core period, for the
       pad and the wire to the synchronizer, with no hold check. The clk_core-referenced copy of the select's
       input delay is gone, and so is the placement's own check of it.
     - sign-off's ``constrained`` check, 26 of 26 items (runs bombarral_signoff_03, bombarral_signoff_04 and
       bombarral_release_01)
   * - L
     - The multicycle paths from ``spi_cs_n`` to the falling SCK edge assume a host that changes the select only
       while SCK is low and sets it up before the next rising edge. Nothing held the bench's host to that.
     - minor
     - An assertion at the chip's SPI pins stops every bench run whose host breaks the assumption.
     - every bench run; ``make sim-spi-select-fault`` moves one select edge into SCK-high time and must fail (run
       bench_03)
   * - M
     - The partition's repair on sign-off's parasitics was a separate step on the parasitics of an earlier whole
       run, so a clean ``make signoff`` gave a partition other than the one signed off.
     - serious
     - The repair is a stage of the partition's build: sign-off extracts and times the routed layout, the last ECO
       repairs on those parasitics, and the views and GDS follow the final layout.
     - ``make signoff`` from a clean checkout (runs release_01, release_02 and release_03)
   * - N
     - Shift-mode hold at the fast corner was met by 0.004 ns, and no timing run holds the metal fill's coupling,
       since sign-off extracts from the DEF.
     - minor
     - The fill's effect is estimated from the fill beside each net of both levels (``make fill-coupling``), and the
       last ECO mends every shift-mode hold path under 0.05 ns and repairs func hold to 0.05 ns, above that estimate.
       The same estimate took up to 0.436 ns from setup on the chip's register-read paths, to -0.124 ns, in
       release 1.0. Release 1.1 fixed the placement behind it (finding U).
     - runs release_01 to release_04, ``make fill-coupling``
   * - O
     - The memory BIST was never seen to fail, and two of the partition's mutants (8, the bank BIST's write
       enable, and 102, the link check for ones) survived the draw.
     - minor
     - The bench run ``bist_faults`` plants a stuck cell in bank 0, way 0 and the link RAM in turn, one per BIST
       pass, and a whole test without one must pass. It is built apart from the sign-off bench, whose design check
       allows no bind into the macros, so sign-off's draw still counts both mutants as survivors.
     - ``make sim-bist-faults``, ``make sim-bist-faults-mutants`` (run bench_03)
   * - P
     - The last ECO's hold repair padded every end that met hold narrowly and gave the partition's inputs 0.15 ns
       more hold uncertainty, although the flow and sign-off read the same slack there. Its 2,127 hold cells took
       the flat utilization of the final layout to 53.13%, over the 53% that fixed the frozen outline.
     - minor
     - Hold cells go only to ends under the fill margin of 0.05 ns, and the partition's clock pin loses its 0.15 ns:
       52.71% on the same routed layout, sign-off hold +0.052 ns. The pin's uncertainty was then set from flat
       timing (finding Q).
     - ``make check-utilization`` in ``make signoff`` (runs release_01 to release_03)
   * - Q
     - With hold cells only under the fill margin, sign-off read the partition's inputs at 0.0515 ns, but flat
       timing of both netlists read the same path at 0.0046 ns. The partition's views read its inputs' hold up to
       0.054 ns better than flat timing, so the fill margin held only in sign-off's timing.
     - serious
     - Release 1.0 gave the partition's clock pin 0.07 ns more hold uncertainty in the last ECO. The cause is
       finding R, and release 1.1 keeps only the view match's tolerance of 0.02 ns there.
     - ``make flat-timing`` and ``make view-match`` in ``make signoff`` (runs release_02 to release_04)
   * - R
     - The partition's views read the hold of its inputs up to 0.137 ns and the setup of its outputs up to
       0.366 ns better than flat timing of both netlists (release 1.0, slow corner). They were written from the
       flow's own extraction, which has neither the corner's RC nor coupling, while the chip's sign-off and flat
       timing read sign-off's extraction. Flat timing's worst func setup (+0.138 ns, from ``egr3_valid``) was
       read at +0.341 ns by the chip's sign-off.
     - serious
     - The views are written from sign-off's extraction of the final layout, one corner a session. Every
       partition pin then agrees with flat timing within 0.019 ns in func, shift and bist at the slow and fast
       corners, where the views lump each pin's inner wire.
     - ``make view-match`` in ``make signoff``, which fails beyond 0.02 ns, and ``make view-match-fault`` (run
       release_04)
   * - S
     - Flat timing joined each net that crosses a partition pin from both SPEF files but kept only the grounded
       part of the partition's side, so a port net lost its coupling there (8 fF of 20 fF on ``egr7_data[18]``).
       Flat timing read the partition's output hold up to 0.052 ns tighter and output setup up to 0.063 ns
       better than the layout has (slow corner).
     - minor
     - The timer's copy of the partition SPEF writes the coupling on port nets as ground capacitance, as the
       timer counts coupling anyway.
     - ``make view-match`` (outputs within 0.016 ns), ``make flat-timing`` (run release_04)
   * - T
     - In the shift mode the chip bounds the reset inputs ``rst_core_n`` and ``rst_switch_n`` by
       ``set_max_delay -ignore_clock_latency``. A view's checks count the partition's inner clock latency, so the
       chip's sign-off read that bound 1.41 ns better than flat timing at the slow corner.
     - minor
     - The views give those two pins' setup and recovery checks their inner clock latency back, measured in the
       view's own session as the slack that ideal clocks take. In func and bist the views are then 1.38 ns
       pessimistic on those pins.
     - ``make view-match`` in the shift mode (run release_04)
   * - U
     - With the fill's coupling, flat func setup at the slow corner read -0.139 ns on port 3's latency maximum.
       The gate that merges the broadcast latency clear into the port's update had neighbours in two units, so
       it was placed outside every fence, beside the control fence, and the path from ``egr3_valid`` crossed the
       chip twice on 6.5 mm of wire. Each side's ``latency_pair`` sat in the control fence, so its compare leg
       crossed the chip too.
     - serious
     - A cell between units goes with the one unit its outputs feed, a wide net counts only by its driver, and
       each side's ``latency_pair`` sits with the side's first port. The check now covers func, shift and bist
       at the slow, fast and typical corners.
     - ``make fill-coupling`` in ``make signoff`` and ``make fill-coupling-check-fault`` (run release_04)
   * - E1
     - A descriptor-queue slot's gate clocks 8 flops, so the ``scan_en`` leaf that reaches those flops' scan
       enables already has the 8 loads that the kit's fanout limit allows, and hanging the gate there gives 9.
       561 gates in all would need free loads beside them, with no cell to add.
     - serious
     - The input of each ``test_mode`` sub-tree that feeds gates alone moves to a ``scan_en`` net with a free load:
       one connection at the partition's root, and at the chip each gates-only sub-tree and each gate on a mixed
       net alone, to the nearest ``scan_en`` net of true polarity with a load to spare, within 150 um.
     - sign-off's electrical check on both ECO layouts; the ECO scripts stop on a move without a free load
       (run release_05)
   * - E2
     - No bench run raises ``scan_en``, so after the ECO ``clock_gate``'s ``test_enable`` never toggles and its
       toggle coverage falls to 3 of 4 bits at both levels.
     - serious
     - The patched bench raises and lowers ``scan_en`` in a main run while the chip reset holds every register,
       and the test-mode run joins the bench runs.
     - ``make eco1-gate-toggles`` and its fault case, which drops the workload run's counts, since sign-off's
       coverage of this design counts lines and branches and no toggles (run release_05)
   * - E3
     - ``gray_fifo`` is instantiated only in ``rx_fifo`` and ``tx_fifo``, so a new ``scan_en`` input left out of
       them would float. The equivalence check reads it as 0 and passes, while simulation clocks every FIFO entry
       on every edge.
     - minor
     - The patch covers ``rx_fifo``, ``tx_fifo`` and ``bombarral``, and the patched RTL is linted for open
       instance pins.
     - ``make eco1-lint`` and ``make eco1-lint-fault`` in CI; the bench on the RTL and the netlists
   * - E4
     - After the ECO the partition's ``test_mode`` pin has no load, so its case analyses in ``func``, ``bist`` and
       ``shift`` match no path, which sign-off rejects.
     - minor
     - The ECO level's constraints (``swcore_eco1_*.sdc``) leave them out, the unread pin is allowed by name in
       ``swcore_eco1``'s structure check, and the interface and integration notes say that it has no load.
     - sign-off's timing and structure checks of ``swcore_eco1`` (run release_05)
   * - G1
     - At 8.0 ns the filter's lookup keeps about the way SRAMs' clock lead less 0.62 ns, since the way data comes
       6.73 ns after the SRAM clock and compare, way select, wire and set-up take 1.6 ns. Release 1.2's lead of
       0.5 to 0.8 ns leaves it short.
     - serious
     - The way SRAMs' clock leads by 0.85 ns, accepted from 0.75 to 1.0 ns by the clock report, taken from the
       SRAM input paths. Hold out of the SRAMs is checked again at the fast corner.
     - the grade's clock report (lead 0.834 ns at the slow corner) and sign-off's setup and hold on
       ``swcore_125``: the lookup keeps +0.176 ns, hold out of the SRAMs +1.795 ns at the fast corner (run
       records release_06 to release_08)
   * - G2
     - The reference model holds the core period (8.510638 ns) beside the time step, so at 8.0 ns the ``ptp``
       run expects every ingress time scaled by 8.51/8.0, and the bench, gate simulation and the mutants fail
       at both grade levels.
     - serious
     - The grade's patch sets both model constants from the grade's step (period = step / 2\ :sup:`16`); the
       bench stays as it is.
     - the bench of ``swcore_125`` and ``bombarral_125`` at 8.0 ns on the RTL and the netlists (``make
       grade125-sim``, ``ptp`` first; sign-off's bench and gatesim); the grade's fault of release 1.2's step in
       the RTL fails the ``ptp`` run (``make grade125-sim-release-step`` and sign-off's faults check)
   * - G3
     - The die is fixed and release 1.2 fills 52.84% of the 53%, while repair at 8.51 ns had already crossed
       53% twice. At 8.0 ns every endpoint under about 0.71 ns of slack at 8.51 ns needs repair, and the
       partition's synthesis keeps 570 cells under its ceiling.
     - serious
     - A trial of both levels at 8.0 ns (synthesis, counts, placement and repair, the endpoints by cause) before
       routing; repair by sizing and restructuring at the cause before buffers.
     - run record release_06: 23,366 logic cells at synthesis against 24,000; ``make grade125-check-utilization``
       52.57% (run record release_08); sign-off's size check on both grade levels
   * - G4
     - Release 1.1's build and ECO 1 read files that hold the period as a literal (seven partition stage
       scripts, the clock report, the SRAM lead, the irq hold-back, the chip's functional SDC, the pin positions).
       Making the period a setting there changes the frozen design's scripts, and the grade's moves would leak
       into release 1.1's rebuild.
     - serious
     - The grade's levels run the release's stage scripts through a runner that holds the grade's settings in
       place of the release's values, with constraints and settings files of their own. Release 1.1's build and
       ECO 1 stayed as released while release 1.2 was the release. Release 1.3 lays the release out anew from
       ``rtl/``, and release 1.1's build and ECO 1 run at ``2994534``.
     - ``git diff`` against ``2994534`` for release 2.0's first build (run record release_08); since release 1.3
       both products' sign-off in the same ``make signoff``; from a fresh clone of ``2845586``, ``make signoff``
       as one command passed, with both products' four whole runs, own checks and the grade's placement checks
       (run record release_11)
   * - G5
     - CI was estimated at 19.1 minutes on a quiet machine, and the grade's lock, design and bench checks add
       about 190 s before its early sign-off, placement and equivalence.
     - minor
     - The release's lint, bench, coverage, mutants, placement and early sign-off stay in CI with the grade's
       design and bench checks; the grade's placement, equivalence and early sign-off move to ``make signoff``.
     - the CI time in the README: 31 minutes at ``d62504e`` beside a whole sign-off run, so the aim is not met
   * - V1
     - All eight ports receive 73-byte frames under a bulk permutation, each port's first frame from the same
       ``clk_ref`` edge. The buffer manager's pending flag rose a cycle after the word buffer loaded, so the write
       arbiter had seven grant cycles for eight ports, and the port served last wrote word 9 in the place of
       word 8. The frame left with 65 bytes and a correct FCS, about one frame in eight; 98, 129 and 131 bytes
       failed as often.
     - serious
     - The pending flag rises at the edge that loads the word buffer (``igr_valid_in``), and the registered copy
       of the valids is gone. Both products are laid out anew.
     - ``forwarding``, which ends with the eight aligned ports at 73, 98, 129 and 131 bytes, every frame compared
       byte by byte; it fails on the RTL before the repair (``make sim-repair-fault``); both levels' whole runs
   * - V2
     - The plan gave the bank write bound for a word that is pending, but not for a word that waits for its
       cell's link write (the eighth word of a cell, a frame's last) or for the previous frame's end (a first
       word).
     - minor
     - The bound is derived for each kind of word (Specification, section Repair). A checker bound into
       ``swcore`` outside sign-off's bench fails when a buffered word is replaced before its write or give-up.
     - ``make sim-word-bound`` over ``forwarding``, ``workload``, ``overload``, ``cut_through`` and ``errors``
       (4,389, 4,001, 6,075, 3,584 and 3,309 words, none replaced) and ``make sim-word-bound-fault``, which sees
       port 7's word replaced on the RTL before the repair. The derivation is by reasoning, and the checker sees
       the bench's traffic only.
   * - V3
     - A GOOSE or sampled-value frame of 14 or 15 bytes and its FCS, with a priority table entry for the APPID
       that its FCS bytes form, was classified by the FCS bytes and left every other port as an 18-byte frame
       with an inverted FCS.
     - minor
     - A frame is classified once the byte four places behind the APPID's second byte has arrived (19 untagged,
       23 tagged), and a GOOSE or sampled-value frame that ends before that is classified at its end as bulk, so
       it is dropped as a runt and counted in ``RX_ERROR``. Tagged frames are classified four bytes later than
       before.
     - ``errors``, which ends with GOOSE and sampled-value runts of 14 and 15 bytes; it fails on the RTL before
       the repair (``make sim-repair-fault``); both levels' whole runs
   * - V4
     - On the grade's repaired chip the metal fill, taken as grounded, cost port 3's latency maximum 0.36 ns and
       left it at -0.115 ns. The chip placement's fence rule had put the NOR that merges the broadcast latency
       clear into port 3's compare in the control fence: in the rule's first round its clear input counted by
       its driver in the control unit while its port 3 input came from a cell that no unit owned yet, so the
       path ran from the south-east of the ring to the north ring and back.
     - minor
     - The grade chip's setup round on sign-off's parasitics aims 0.4 ns ahead in sizing and buffering, above
       the fill's largest loss at the chip (0.37 ns). The fence rule, a release stage script, is unchanged:
       release 1.3's chip passes the fill check with it.
     - ``make grade125-fill-coupling`` on the grade's final layouts, -0.115 ns before and +0.331 ns after (run
       record release_10); sign-off's whole run of ``bombarral_125``
