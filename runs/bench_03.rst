Bench checks of the SPI select timing and of BIST failure detection
==================================================================

The multicycle paths from ``spi_cs_n`` to the falling SCK edge hold only for a host that changes the select while
SCK is low, at least 10 ns after the last rising SCK edge and 10 ns before the next. Nothing held the bench's SPI
host to that, and it did not keep to it: a transaction with a short hold, and one ended early, raised the select
while SCK was high. The memory BIST had been seen to pass but never to fail, and two of the partition's surviving
mutants (run bench_02) need a planted SRAM fault to be seen.

Select timing at the pins
-------------------------

The chip bench now checks every select edge and every rising SCK edge at the pins with ``test_mode`` low. A select
edge while SCK is high, or within 10 ns of a rising SCK edge on either side, prints the reason and a ``BENCH FAIL``
line and ends the run with ``$fatal``, whatever ``+keep_going`` says. The host raises the select 10 ns after the
last falling SCK edge by default, so the ``spi`` run's tests of the shortest hold now raise it 60 ns after the
last rising edge instead of 10 ns.

``+spi_select_fault`` makes the first transaction raise its select a quarter period after its last rising SCK
edge, while SCK is still high. ``make sim-spi-select-fault`` runs ``spi`` with it and passes only if the run stops
with the check's message and a nonzero exit (times in ps):

.. code-block:: text

   [5996675] SPI HOST select rose while SCK was high
   BENCH FAIL spi: SPI select timing: select rose while SCK was high
   [5997000] %Fatal: bombarral_tb.sv:267: Assertion failed in bombarral_tb.select_timing_error: SPI select timing

Exceptions inside one clock
---------------------------

Every ``set_multicycle_path`` and ``set_false_path`` in the constraints of both levels was read. The partition's
constraints have none. Of the chip's, two lie inside one clock. Neither has a proof, and each now has a bench check
at the pins.

.. list-table::
   :header-rows: 1

   * - Exception (mode)
     - Clocks
     - Status
   * - multicycle ``-setup 2`` and ``-hold 1`` from ``spi_cs_n`` to the falling ``spi_sck`` edge (func, bist)
     - inside ``spi_sck``
     - bench check of the select timing, above
   * - false hold path from ``rst_n`` (shift)
     - inside ``clk_core``, since ``test_mode`` bypasses the reset synchronizers and clocks every register from it
     - bench check: with ``test_mode`` high, ``rst_n`` rises only while ``clk_core`` is low. The ``reset_chip``
       run is the only listed run in test mode. The scan shift simulation is not held to it.
   * - false hold path from ``spi_cs_n`` to ``clk_core`` (func, bist)
     - ``spi_sck`` to ``clk_core``
     - a crossing into ``u_reset.u_select_sync``, listed in sign-off's crossing check
   * - false hold paths between ``clk_ref`` or ``spi_sck`` and ``clk_core``, both ways (func, bist)
     - asynchronous clocks
     - crossings, listed in sign-off's crossing check
   * - false hold path from ``rst_n`` (func, bist)
     - asynchronous input
     - a crossing into each domain's reset synchronizer, listed in sign-off's crossing check

``make sim-reset-release-fault`` releases ``rst_n`` in the ``reset_chip`` run's test-mode read an eighth of a
period after a rising ``clk_core`` edge, and passes only if the run stops with the check's message:

.. code-block:: text

   [169967039] RESET rst_n rose in test mode while clk_core was high
   BENCH FAIL reset_chip: rst_n rose in test mode while clk_core was high

BIST failure detection
----------------------

A new run, ``bist_faults``, plants a stuck cell in the kit's SRAM model of bank 0 (512x64, row 0, bit 37 stuck at
1), way 0 (512x32, row 0, bit 20 stuck at 1) and the link RAM (256x16, row 0, bit 9 stuck at 0). The cell is
written with its stuck value after every clock edge in the model's array, not on its read data, so that a
write-through read returns the data written. STATUS holds one fail flag for all seven SRAMs, and no register says
which memory failed. Each pass therefore plants a single fault, so that the flag can only come from that memory,
and STATUS is read until ``bist_fail`` or ``bist_done`` is set. A pass with its flag set is stopped by releasing
the core switching reset. One pass with all three faults would show only the first fault found, and the link RAM's
check for ones would stay unseen behind it. A whole test without a fault follows and must pass.

The cells are planted by binding a small module into each kit macro, which finds its own macro by instance name
(``u_bank0.``, ``u_way0.``, ``u_link.``). The RTL, sign-off's flattened mutant netlist and both gate netlists keep
those names (``\u_xbar.u_bank0.u_sram.u_macro`` in the final netlist, ``\u_u_xbar.u_bank0.u_sram.u_macro`` in
gatesim's flattened one, which Verilator's ``%m`` gives as ``u_u_xbar.u_bank0.u_sram.u_macro``). Sign-off's
design check rejected the binds in its bench (line numbers of the file's first version):

.. code-block:: text

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/inside: 3 places where the bench reaches inside the design: tb/sram_faults.sv:63 bind
           RM_IHPSG13_1P_512x64_c2_bm_bist, tb/sram_faults.sv:64 bind RM_IHPSG13_1P_512x32_c2_bm_bist,
           tb/sram_faults.sv:65 bind RM_IHPSG13_2P_256x16_c2_bm_bist

The binds are therefore in a file of their own that only ``make sim-bist-faults`` builds, and ``bist_faults`` is
not one of the twelve sign-off runs, so the sign-off bench's simulated time does not grow. ``make
sim-bist-faults`` on the RTL:

.. code-block:: text

   stuck cell 0.9 at 0 planted in bombarral_tb.dut.u_swcore.u_bufmgr.u_link.u_macro.u_stuck
   stuck cell 0.37 at 1 planted in bombarral_tb.dut.u_swcore.u_xbar.u_bank0.u_sram.u_macro.u_stuck
   stuck cell 0.20 at 1 planted in bombarral_tb.dut.u_swcore.u_filter.u_way0.u_macro.u_stuck
   [31853700] BIST STATUS 0x29 1377 cycles after its start, stuck cell in bank 0 (512x64)
   [236813700] BIST STATUS 0x29 21683 cycles after its start, stuck cell in way 0 (512x32)
   [533933700] BIST STATUS 0x29 32512 cycles after its start, stuck cell in the link RAM (256x16)
   [842573700] BIST STATUS 0x11 33866 cycles after its start, no stuck cell
   BENCH PASS

The cycle counts follow the RTL's order of the memories (the banks, the ways, then the link RAM), which no document
states, so the run does not check them. The run takes 848 us of simulated time, 15 s here.

``make sim-bist-faults-mutants`` builds the run on two edited copies of the RTL, one without the BIST's check of
link reads that expect ones (sign-off's mutant 102 exactly) and one with the BIST write enable inverted in every
bank (mutant 8 in all four banks). Both must fail, and both do:

.. code-block:: text

   link_ones: BENCH FAIL bist_faults: STATUS reads 0x00000011 in a BIST run with a stuck cell in the link RAM (256x16)
   bank_write: BENCH FAIL bist_faults: STATUS reads 0x00000011 in a BIST run with a stuck cell in bank 0 (512x64)

The same run was also built once, outside make, on the flattened partition netlists of sign-off's last gatesim
(synthesized and final, with its cell and macro models) in place of the partition's RTL. It passed on the final
netlist from seed 1 and from all ones, and on the synthesized one from seed 2, with the same lines as on the RTL
but for the instance names (``u_u_xbar.u_bank0.u_sram.u_macro``). That build reads sign-off's own files, so it is
no make target.

Runs and times
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - chip, ``signoff run signoff/bombarral.toml --only lock,design,bench``
     - PASS, runs 52 s in all (run bench_02)
     - PASS, 17 of 17 bench items, runs 52 s in all, 136 s (61 s in all in an earlier run on a busier machine)
   * - partition, ``signoff run signoff/swcore.toml --only lock,design,bench``
     - PASS, runs 52 s in all (run bench_02)
     - PASS, 15 of 15 bench items, runs 62 s in all, 160 s
   * - chip coverage, ``--only coverage``
     - 98.4% lines, 97.3% branches (run bench_02)
     - 98.4% lines (1,672 of 1,699), 97.3% branches (650 of 668)
   * - ``make sim``, the twelve runs one at a time
     - 161 s
     - 141 s
   * - ``make sim-random``
     - not run
     - 60 of 60 runs, 309 s with the build
   * - ``make sim-poppy``
     - not run
     - 12 of 12 runs, 52 s

The machine was loaded by other jobs throughout (load average 4 to 7), so the wall times above vary by up to 15%
between repeats and say nothing about the change. The simulated time of every run matches the old one within
1 us.

Mutant draw
-----------

``signoff run signoff/swcore.toml --only mutants -j 4`` passes in 749 s with the same figures as run bench_02:
26 of 30 mutants caught (86.7%) and 14 of 20 control mutants (70%, one of them, 104, by a hang). The ten
survivors are those of run bench_02. Mutants 8 and 102 are now caught by ``bist_faults`` on the edited copies
above, but sign-off's draw cannot see that, since its bench may not reach into the macros.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no sign-off run sees it
   * - 8, write enable of the BIST port of bank 0 inverted
     - A test read writes the expected value and returns it, so a fault-free memory passes. Only a planted fault
       shows it, which ``bist_faults`` has and the sign-off bench may not.
   * - 102, the mismatch of a link read that expects ones never raised
     - A fault-free link RAM never mismatches. As for mutant 8.
   * - 9, clock of slot 15 of port 4's priority queue inverted
     - The slot loads the same data on the falling edge, half a cycle early, and no slot is read while written.
   * - 13, the peek of reader 2 never marked as pending
     - The reader asks for the same link entry again until the first answer comes, and every answer is the same.
   * - 18, cut-through of port 2 with no copy
     - Cut-through needs the first cell closed, which a frame with no copy never reaches.
   * - 93, the end flag of reader 7 taken beside a read grant
     - The flag is used only once the entry is marked valid, and the repeated peek returns it again.
   * - 100, the register interface's done pulse without reset
     - Its input is low throughout the reset, and the register block that reads it is held in the same reset.
   * - 105, the lookup pointer moved in every cycle
     - Only the order in which waiting ports are looked up changes, which the Interface document does not give.
   * - 108, the link pipeline's turn kept by the drop walkers
     - A reader's wait at a cell boundary is covered for about 190 cycles, which only walks of nearly the whole
       buffer at once could exceed.
   * - 109, the late classification of port 6
     - A frame would have to be unclassified at the end of its second cell, and the port classifies it in its
       first.

Not run
-------

Sign-off's gatesim was not run on the sign-off bench, and neither were the whole sign-off runs of either level.
The four-state runs pass (``make sim-poppy``, 12 of 12 in 52 s, and ``make xcheck``), and the select check stops
the four-state ``spi`` run with the fault as well. The ``bist_faults`` run and the four fault targets are the
project's own checks and are not part of ``make ci``. The gate-level ``bist_faults`` runs read netlists that
sign-off flattened before the partition's last synthesis, whose macro names are the same.
