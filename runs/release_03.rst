Clean rebuild 3: release 1.0
============================

Release 1.0 was built from a fresh clone of commit ``1d51070``, whose build inputs are those of commit
``ee568ea``: the chip's last ECO gives the partition's clock pin 0.07 ns more hold uncertainty
(runs/release_02.rst). With an empty build folder, ``make signoff THREADS=8 TOOL_THREADS=7
SIGNOFF_FLAGS=--record`` rebuilt both levels to GDS, ECOs included, in 70 minutes, ran the whole sign-off
of the partition (run ``swcore_signoff_06``) and of the chip (run ``bombarral_signoff_05``), and then the
project's own checks. Both whole runs give SIGNOFF PASS and every own check passes. ``make handoff``, the chip's
release run (``signoff run signoff/bombarral.toml --release -j 8``, run ``bombarral_release_01``), the fill
coupling estimate and the partition's release run (run ``swcore_release_02``) followed on the same build.

.. image:: release_03.png
   :alt: Final chip layout: pad ring, swcore at the centre, the routed ring of port units, keep-out at the north-east

Sign-off
--------

.. code-block:: text

   swcore (run swcore_signoff_06)
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... setup_slack_ns=0.41168 hold_slack_ns=0.09739 timed_endpoints=59458 exceptions=5
   SIGNOFF PASS swcore: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

   bombarral (run bombarral_signoff_05)
   PASS  crossings    18 of 18 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       27 of 27 items passed
   PASS  constrained  26 of 26 items passed
   PASS  lvs          23 of 23 items passed
   PASS  drc          3 of 3 items passed
         note: not counted: 1013 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   figures: ... cell_area_um2=9.5314e+05 power_mw=70.012 setup_slack_ns=0.25769 hold_slack_ns=0.08087
   SIGNOFF PASS bombarral: 30 passed; not applicable: frozen, rebuilt, faults, record

   bombarral, --release (run bombarral_release_01)
   PASS  crossings    18 of 18 items passed
   PASS  slack        69 of 69 items passed
   PASS  constrained  26 of 26 items passed
   PASS  lvs          23 of 23 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed
   SIGNOFF PASS bombarral: 31 passed; not applicable: frozen, rebuilt, faults

   swcore, --release (run swcore_release_02)
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS swcore: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The partition was rebuilt as in the earlier clean rebuilds, with the same counts, slack and figures, and the
chip as well up to its routed database. The chip differs from them only in its last ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``bombarral_signoff_02``)
     - Rebuild 1 (``bombarral_signoff_03``)
     - Rebuild 2 (``bombarral_signoff_04``)
     - This run (``bombarral_signoff_05``)
   * - setup, worst of every mode and corner (ns)
     - +0.325
     - +0.263
     - +0.311
     - +0.258
   * - hold, sign-off (ns)
     - +0.004
     - +0.089
     - +0.052
     - +0.081
   * - hold, flat timing, fast corner (ns)
     - not run
     - +0.101 (+0.160 at the partition's inputs)
     - +0.005
     - +0.069
   * - hold cells of the last ECO
     - not recorded
     - 2,127
     - 4 (shift mode)
     - 129, and 4 in the shift mode
   * - chip cell area (um2)
     - 965,880
     - 970,987
     - 951,533
     - 953,135
   * - flat utilization
     - 52.97%
     - 53.13% (fails 53%)
     - 52.71%
     - 52.75%
   * - ``constrained`` items
     - 24 of 26
     - 26 of 26
     - 26 of 26
     - 26 of 26
   * - power, workload at the typical corner (mW)
     - 70.4
     - 70.1
     - 70.0
     - 70.0
   * - verdict
     - OPEN
     - PASS
     - PASS
     - PASS

Crossing of the select
----------------------

The crossing check counted the select's path from ``spi_cs_n`` into ``u_reset.u_select_sync`` as an unbounded
``spi_sck`` to ``clk_core`` crossing, because the constraints removed it with a false path. The path carries the
specification's SCK-referenced input delay of 90 ns, so no bound of one core period can hold it. It is now bounded
by ``set_max_delay 98.5 -ignore_clock_latency`` from ``spi_sck``, the board's 90 ns and one core period for the
pad and the wire to the synchronizer, with a false path for hold only. The ``constrained`` check passes with 26
of 26 items, and the crossing check with 18 of 18, so signoff/pending holds no row.

Margins
-------

The last ECO of each level repairs hold on sign-off's parasitics to 0.05 ns, and mends each shift-mode hold path
of the chip under 0.05 ns with a delay cell where its func setup slack exceeds 2 ns (4 paths in this run). The
chip's partition clock pin carries 0.07 ns more hold uncertainty in that repair, for the offset between the
partition's views and flat timing, and the repair added 129 hold cells at 149 ends. Sign-off then reads hold at
+0.081 ns and flat timing at +0.069 ns, both at the fast corner. The margin covers the metal fill's coupling, which sign-off does not extract because the fill is added to the GDS
after the final DEF. ``make fill-coupling`` estimates that coupling on this run's GDS, DEFs and sign-off
parasitics. For each wire box of both levels it measures the fill on the same layer within 2.6 um with no other
drawn metal between, and the fill one or two layers above and below over the wire's outline grown by 0.55 um, and
turns them into capacitance with the constants of the kit's extraction rules. The fill is taken as grounded, an
upper bound for a floating fill, and overlaps of a net's own boxes count twice. It adds that capacitance to the
sign-off SPEF files, spread over each net's ground capacitances, and times both levels flat, with and without
it, in func and shift at the slow and fast corners.

.. code-block:: text

   mode   corner           check   without     with   change  worst 50  losses under limit  endpoint of the largest loss
   func   slow_1p08V_125C  setup    0.1375  -0.1244  -0.2619    0.3976    0.4364 (   305)  u_regs.latency_pair[6]$_DFF_PN0_/D
   func   slow_1p08V_125C  hold     0.2968   0.2771  -0.0197    0.0266    0.0000 (     0)  -
   func   fast_1p32V_m40C  setup    2.6131   2.6474  +0.0343    0.1243    0.0000 (     0)  -
   func   fast_1p32V_m40C  hold     0.0687   0.0758  +0.0071    0.0083    0.0186 ( 12388)  u_port6.u_rx_mac.g_lane[2].lane_byte[2]$_DFF_P_/SCD
   shift  slow_1p08V_125C  setup    3.7645   3.6362  -0.1283    0.2711    0.0000 (     0)  -
   shift  slow_1p08V_125C  hold     0.2968   0.2771  -0.0197    0.0266    0.0000 (     0)  -
   shift  fast_1p32V_m40C  setup    7.1840   7.1509  -0.0331    0.0816    0.0000 (     0)  -
   shift  fast_1p32V_m40C  hold     0.0687   0.0758  +0.0071    0.0083    0.0186 ( 12421)  u_port6.u_rx_mac.g_lane[2].lane_byte[2]$_DFF_P_/SCD
   largest hold loss: 18.6 ps (shift fast_1p32V_m40C, u_port6.u_rx_mac.g_lane[2].lane_byte[2]$_DFF_P_/SCD)
   largest setup loss: 436.4 ps (func slow_1p08V_125C, u_regs.latency_pair[6]$_DFF_PN0_/D)
   fill coupling took 1962 s

Hold keeps its margin. No hold end under 0.2 ns loses more than 18.6 ps, under the 0.05 ns margin, and the worst
flat hold of the chip, at the partition's inputs at the fast corner, reads +0.069 ns without the fill and +0.076
ns with it.

Setup does not. On the long register-read paths from the port units into ``u_regs.latency_pair``, which cross the
chip at the slow corner, the fill takes up to 0.436 ns, and the worst flat setup in func falls from +0.138 ns to
-0.124 ns (305 endpoints under 1 ns of slack lose something). The figure is an upper bound, since the fill floats,
but it leaves no margin that can be shown, so the setup of those paths with the fill is an open item of the
release. The remedies are a setup margin of about 0.45 ns on those paths in the last ECO, or the chip's own fill
kept further from signal wires; neither was tried. ``make fill-coupling-fault`` stops on a DEF net that the
script cannot parse, as it must.

The estimate leaves out the coupling from one net to another through a floating fill shape (the fill is taken
as grounded), metal inside the SRAMs and pad cells, the bist mode and the typical corner.

Board timing
------------

``make board-timing`` reads sign-off's layout and SPEF of run ``bombarral_signoff_05`` and times each pad group
in OpenSTA with the board's 10 pF load and input driver, 5% derates and propagated clocks, in every mode and
corner. The figures are from the clock's edge at its pad, without clock uncertainty. A negative set-up means
that the chip needs the data only after the edge, and a negative scan hold that it needs none. The select's
figures are the recovery and removal of the shift logic's clear.

.. code-block:: text

   Target                                       Limit (ns)  Measured (ns)  Corner           Mode   Start                                    End
   RMII transmit valid after clk_ref, 10 pF     <= 12       10.141         slow_1p08V_125C  func   u_port2.u_rmii_tx.rmii_txd[1]$_DFF_PN0_  rmii_txd[5]
   RMII transmit held after clk_ref, 10 pF      >= 2        3.248          fast_1p32V_m40C  func   u_port7.u_rmii_tx.rmii_txd[1]$_DFF_PN0_  rmii_txd[15]
   RMII receive set-up to clk_ref               <= 4        1.972          slow_1p08V_125C  func   rmii_rx_er[6]                            u_port6.u_rmii_rx.rx_er$_DFF_P_/D
   RMII receive hold after clk_ref              <= 2        0.292          slow_1p08V_125C  func   rmii_rxd[8]                              u_port4.u_rmii_rx.rxd[0]$_DFF_P_/D
   MISO valid after falling SCK, 10 pF          <= 40       11.196         slow_1p08V_125C  func   u_spi.shift_out[31]$_DFF_NN0_            spi_miso
   MOSI set-up to rising SCK                    <= 10       -0.743         fast_1p32V_m40C  func   spi_mosi                                 u_spi.address[0]$_DFFE_PN0P_/D
   MOSI hold after rising SCK                   <= 10       2.968          slow_1p08V_125C  func   spi_mosi                                 u_spi.shift_in[0]$_DFF_PN0_/D
   select set-up to rising SCK                  <= 10       -0.426         fast_1p32V_m40C  func   spi_cs_n                                 u_spi.bit_count[2]$_DFFE_PN0P_/RESET_B
   select hold after rising SCK                 <= 10       2.294          slow_1p08V_125C  func   spi_cs_n                                 u_spi.shift_in[13]$_DFF_PN0_/RESET_B
   scan_in set-up to clk_core, shift            <= 30       3.777          slow_1p08V_125C  shift  scan_in[1]                               u_port2.u_tx_mac.latency_max[2]$_DFFE_PN0P_/SCD
   scan_in hold after clk_core, shift           <= 0        -0.430         fast_1p32V_m40C  shift  scan_in[0]                               u_regs.port_read[95]$_DFFE_PN0P_/SCD
   scan_en set-up to clk_core, shift            <= 30       12.585         slow_1p08V_125C  shift  scan_en                                  u_port5.u_tx_mac.g_stage[0].entry[63]$_DFF_P_/SCE
   scan_en hold after clk_core, shift           <= 0        -0.631         fast_1p32V_m40C  shift  scan_en                                  u_port0.u_rmii_rx.rxd[1]$_DFF_P_/SCE
   scan_out valid after clk_core, shift, 10 pF  <= 30       12.171         slow_1p08V_125C  shift  u_port1.u_rmii_rx.rxd[0]$_DFF_P_         scan_out[0]
   scan_out held after clk_core, shift, 10 pF   >= 0        3.798          fast_1p32V_m40C  shift  u_spi.bit_count[5]$_DFFE_PN0P_           scan_out[1]
   board timing: 15 figures within their limits

Own checks
----------

.. code-block:: text

   scan-shift                   PASS     6s   chain 0: 7730 flops, chain 1: 7732 flops, 512 bits intact each
   gate-latency-routed          PASS    10s   6 cycles, at most 6
   flat-timing                  PASS   145s   3 modes at 3 corners, no negative slack
   check-utilization            PASS     5s   52.75%
   check-keepout                PASS     8s
   check-ir-sum                 PASS     1s   VDD 6.155 mV (0.513%), VSS 5.565 mV (0.464%)
   check-current-density        PASS    34s   worst 0.293 of the limit (chip), 0.199 (partition)
   xcheck                       PASS     0s   1004 samples
   board-timing                 PASS    43s
   doc-figures                  PASS     6s

   func   fast_1p32V_m40C  hold        0.0687  u_port3.u_rx_mac.g_lane[3].lane_byte[1]$_DFF_P_/Q -> u_swcore/u_xbar.g_buffer[3].word[25]$_DFF_P_/D
   func   fast_1p32V_m40C  in   min     0.0687 hold              0.1210 hold             -0.0523

Hand-off
--------

``make handoff`` gathered 26 files and their SHA-256 manifest into ``build/handoff`` (593 MB): the chip's GDS
with seal ring and fill (SHA-256 beginning ``6e31ebeca66a9ba7``), DEF, netlist and sign-off's SPEF at three corners, its
SDC by mode and the pad map; the partition's GDS, netlist, SPEF at three corners, abstract LEF, Liberty at the
slow, typical and fast corners and SDC by mode; and the routed read latency (6 cycles, at most 6). The Hand-off
notes list each file.

What was not run
----------------

The partition's files are identical to those of clean rebuild 1: the DEF, netlist, LEF and Liberty views byte
for byte, and the GDS but for its dates. The first start of this rebuild, with
``SIGNOFF_FLAGS="--release --record"`` so that the whole runs would be the release runs, was refused by the
command at the partition's whole run (``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), and ``make signoff`` was started again from a fresh clone with ``--record`` alone.

The whole runs ran the kit's extra DRC rules, and the release runs leave them out, as the command does at a
release of over 10,000 cells. The record check compared nothing in the whole runs, since ``--record`` wrote their
figures; the release run compared its figures with them. CI was not run again on this commit; its steps and their
inputs are those of commit ``45ef9dd`` (runs/release_01.rst).
