# Bombarral-PBS

Bombarral-PBS is an eight-port 100 Mb/s RMII Ethernet switch for an IEC 61850 process bus, a padded chip in IHP
SG13G2 with a 117.5 MHz core clock. GOOSE and sampled-value frames are forwarded by a 1,024-entry APPID table and
leave cut-through, other traffic is stored and forwarded by per-port bulk masks, and PTP event messages get their
residence time added to the correction field. The hardened partition `swcore` at the centre holds the 16 KB frame
buffer in four banks, the crossbar, the buffer manager, the APPID filter and the memory BIST. The chip level holds
the pad ring, the eight port units, SPI, registers and the time base.

![Final chip layout: pad ring, swcore at the centre, the routed ring of port units, keep-out at the north-east corner](runs/release_09.png)

The design is signed off at release 1.3, at 117.5 MHz: release 1.2's function with two faults of its RTL mended
(a buffered word lost when all eight ports deliver a word in the same cycle, and a GOOSE or sampled-value runt
looked up by its FCS bytes), laid out anew from the RTL at both levels. On a build of commit `87883d8` both levels
give SIGNOFF PASS (runs swcore_signoff_10 and bombarral_signoff_08), both release runs pass with nothing open,
and every project check passes (runs/release_09.rst). The outline and pad map are those frozen with the RTL at commit `9b7eb09`: a 2.88 mm square
die (Chip floorplan, section Outline; Pad map). Release 2.0, the 125 MHz grade of the same chip, carries the same
repair: on the same build, with the grade chip's last ECO made again at commit `85b8040`, both its levels give
SIGNOFF PASS (runs swcore_125_signoff_03 and bombarral_125_signoff_04), both its release runs pass with nothing
open, and every project check of the grade passes (section Release 2.0; runs/release_10.rst). From a fresh clone
of commit `2845586` with an empty build folder, `make signoff` built and signed off both products as one command
(exit 0 after 275 minutes): all four whole runs gave SIGNOFF PASS with every recorded figure unchanged, and
every own check of both products and the grade's placement checks passed (runs/release_11.rst).

## Targets and results

Release 1.3's figures come from the whole runs swcore_signoff_10 and bombarral_signoff_08 on a build of commit
`87883d8`, and from the project's own checks on the same layouts (`make signoff-scripts`); runs/release_09.rst
records them. `make signoff` from a fresh clone of `2845586` gave the same figures on identical layouts
(swcore_signoff_13, bombarral_signoff_10; runs/release_11.rst). All are at the slow and fast corners with sign-off's extraction and 5% derates unless the row says
otherwise. runs/index.rst lists every run; release 1.2's figures are in runs/release_05.rst.

| Target | Specification | Release 1.3 | Run or check |
| --- | --- | --- | --- |
| Forwarding at line rate, all ports both ways, as a permutation of mixed frames of 64 to 400 bytes with FCS | 100% | 100.0% | bench `workload` in bombarral_signoff_08 |
| Priority frames lost in the workload | 0 | 0 | bench `workload` in bombarral_signoff_08 |
| Every frame forwarded whole with eight ports aligned, and no buffered word replaced before its bank write | no word lost | 73, 98, 129 and 131 bytes forwarded whole; 0 words replaced in 21,358 | bench `forwarding`, `make sim-word-bound` |
| GOOSE and sampled-value frames that end before their APPID | dropped, counted in `RX_ERROR` | 14 and 15 bytes dropped and counted with a table entry for their FCS bytes | bench `errors` |
| Bank-read latency, farthest bank, no contention | at most 6 cycles | 6 on the RTL and on the routed netlists of both levels | bench `workload`, `make gate-latency-routed` |
| Core clock 8.51 ns, func, shift and bist, slow and fast corners | setup and hold met | partition +0.572 / +0.085 ns; chip +0.607 / +0.061 ns; flat across both levels +0.578 / +0.061 ns | swcore_signoff_10, bombarral_signoff_08, `make flat-timing` |
| The same with the metal fill's coupling (estimate, fill grounded) | no negative slack in any mode at the slow and fast corners | +0.335 / +0.071 ns, typical corner included | `make fill-coupling` |
| Partition views against flat timing at every partition pin | within a stated tolerance, or pessimistic | within 0.02 ns at every pin in func, shift and bist at the slow and fast corners | `make view-match` |
| RMII output valid after the `clk_ref` pad edge, 10 pF | at most 12 ns | 9.441 ns (held 3.069 ns) | `make board-timing` on bombarral_signoff_08 |
| RMII input set-up and hold at the `clk_ref` pad | 4 ns and 2 ns | 2.040 ns and 0.012 ns needed | `make board-timing` |
| MISO valid after falling SCK, 10 pF | at most 40 ns | 11.470 ns | `make board-timing` |
| MOSI set-up and hold at rising SCK | 10 ns each | -0.791 ns and 3.074 ns needed | `make board-timing` |
| Select set-up and hold at rising SCK | 10 ns each | 0.001 ns and 1.805 ns needed (recovery and removal of the clear) | `make board-timing` |
| Scan ports in shift, 25 MHz | the interface's tester timing: inputs set up and outputs valid within 30 ns | scan_in 3.634 ns, scan_en 9.483 ns, scan_out valid 11.362 ns, no hold needed | `make board-timing` |
| Clock gates' test enable | every gate from `scan_en` | 345 gates (partition) and 216 (chip) reach `scan_en` and none `test_mode` | `make eco1-check-gates` |
| `scan_en` at the gates' test enables in shift | setup and hold met at the slow and fast corners | worst setup +18.041 ns and hold +0.578 ns (partition, gates); chip gates +20.643 and +1.026 ns | `make eco1-enable-timing` |
| Frame forwarding in test mode | forwarded by the rules of normal operation, with `scan_en` low | bench `test_mode` passes on the RTL and on the netlists of both levels | bench and gatesim in both runs |
| Scan capture with `scan_en` low | a gated register loads only with its enable high | kept and loaded as expected at both levels | `make eco1-scan-shift` |
| Clock and port skew at the port registers | within the specification's limits | 27 of 27 items | bombarral_signoff_08 |
| Size | about 33,000 cells | 56,212 at synthesis (swcore 24,145, chip level 32,067) | Specification, section Size |
| Partition ceiling | 16,000 cells (24,000 at synthesis) | 23,365 logic cells; sign-off size passes | swcore_signoff_10 |
| Outline | 53% flat at RTL freeze, or the pad ring | 2.88 mm die; 52.69% of the core less the keep-out | `make check-utilization` |
| Keep-out 350 x 350 um, north-east | no cells, no Metal1-Metal4, no fill | none | `make check-keepout`, the fill's own check |
| I/O supplies, 24 outputs switching together | within budget | 375 mV against 400 mV, 16 mA cell, five IOVDD and five IOVSS | `make doc-switching-estimate` |
| Static IR drop | 1% partition, 2% chip, 3% summed | 0.082% partition, 0.471% (VDD) chip, 0.523% summed at the partition's pins | swcore_signoff_10, bombarral_signoff_08, `make check-ir-sum` |
| Grid DC current density | within the technology's limits | worst 0.28 of the limit (chip), 0.17 (partition) | `make check-current-density` |
| Scan | two equal chains through the partition | 7,726 and 7,728 flops, a pattern shifted through both intact | the chip flow's scan check, `make eco1-scan-shift` |
| DRC (density included) and LVS | clean | both levels: 0 markers with the main and extra rules (partition 862 rules, chip 863 with density), LVS clean | swcore_signoff_10, bombarral_signoff_08 |
| Coverage | 90% of lines and branches | 98.4% and 97.5% (chip run), 98.3% and 97.6% (partition run); every port bit of `clock_gate` toggles | bombarral_signoff_08, swcore_signoff_10, `make eco1-gate-toggles` |
| Mutants | 85% of 30, 70% of 20 in control | partition draw 86.7% and 70%; chip draw 86.7% and 95% | swcore_signoff_10, bombarral_signoff_08 |
| Sign-off | SIGNOFF PASS | PASS at both levels; release runs PASS, nothing open | swcore_signoff_10, bombarral_signoff_08, swcore_release_04, bombarral_release_03 |

## Release 1.3

Release 1.3 mends two faults of release 1.2's RTL that show at the chip's pins, and lays both levels out anew
from the mended RTL (Specification, section Repair; design review, rows V1 to V3). Its build is the working
tree of commit `87883d8`, laid out stage by stage in the project's own build folder with `TOOL_THREADS=7`, then
signed off by both whole runs with `--record`, the own checks (`make signoff-scripts`), `make handoff`,
`signoff run signoff/swcore.toml --release` and `signoff run signoff/bombarral.toml --release`
(runs/release_09.rst). From a fresh clone with an empty build folder, `make signoff-release` rebuilt both
layouts line for line and both whole runs gave SIGNOFF PASS with every recorded figure equal (swcore_signoff_12,
bombarral_signoff_09, after a fix of the whole-run targets' sources, commit `8004892`; runs/release_10.rst).
What changed:

- `swcore`: the buffer manager's pending flag rises at the edge that loads the port's word buffer, so the bank
  write arbiter has eight grant cycles for eight ports. Before, with all eight ports delivering a word in the
  same cycle, the port served last lost a word and its frame left short with a correct FCS.
- `rx_mac`: a frame is classified once the byte four places behind the APPID's second byte has arrived, and a
  GOOSE or sampled-value frame that ends before that is classified as bulk and dropped as a runt. Before, a runt
  was looked up by its FCS bytes and could be sent on to every port.
- `rtl/` holds the RTL as it stands, ECO 1's change included, and both levels are synthesized and laid out from
  it with the release's stage scripts. ECO 1's metal-only stages, make fragments, configurations and RTL patch
  (`flow/*/eco1.tcl`, `flow/eco/`, `eco/eco1/`, `eco/eco1_rtl.patch`) stay in the tree outside the build and CI;
  they run at commit `2994534`.
- The bench's forwarding run ends with all eight ports aligned at 73, 98, 129 and 131 bytes, every frame compared
  byte by byte, and the errors run with GOOSE and sampled-value runts of 14 and 15 bytes and a table entry for the
  APPID that their FCS bytes form (`bench/r13_tests.patch`, applied after the locked bench's patches). Both runs
  fail on the RTL before the repair (`make sim-repair-fault`, and the fault of both sign-off configurations).
  `make sim-word-bound` holds five bench runs to the bank write bound inside `swcore`.
- The chip's floorplan stage places `u_refmux` in front of the `clk_ref` pad, since the placer's position left
  the new netlist's `clk_ref` taps spread wider than 32 balancing rounds even out. The partition's detailed route
  takes up to 250 tracks over the global route's cut capacity on edges that keep free tracks (205 on this build,
  closed by the router with no marker).

## Release 2.0

Release 2.0 adds the 125 MHz grade beside the release: `clk_core` at 8.0 ns in func and bist, on the release's
die, pad map, keep-out and supply pads, with the same function, memories and bench (Specification, section 125
MHz grade; design review, rows G1 to G5). Its levels are `swcore_125` and `bombarral_125`, with the configurations
`signoff/swcore_125.toml` and `signoff/bombarral_125.toml` and the locked limits of their own names. Its sources
are the release's with `grade/g125_rtl.patch`, which sets the time base step to 0x80000 and the reference
model's step and period with it, so the repair of release 1.3 is in the grade too. The grade's levels run the
release's stage scripts through `flow/grade125/run.tcl` with the level's settings file, and a setup round on
sign-off's parasitics follows the last ECO of each level.

On the repaired RTL, both grade levels are laid out on the same build as release 1.3 (runs/release_09.rst),
and the grade chip's last ECO and GDS were made again at commit `85b8040` (runs/release_10.rst): the grade's fill
check had failed on the first chip layout (-0.115 ns at port 3's latency maximum, whose clear merge the placement
had fenced with the control unit), so the chip's setup round on sign-off's parasitics now aims 0.4 ns ahead
(design review, row V4). The design and bench checks of both grade configurations pass in CI (the twelve bench
runs at 8.0 ns). `make signoff` from a fresh clone of `2845586` gave the same figures on identical layouts
(swcore_125_signoff_04, bombarral_125_signoff_05; runs/release_11.rst).

| Figure | Release 2.0 | Run or check |
| --- | --- | --- |
| Sign-off | SIGNOFF PASS at both levels; release runs PASS, nothing open | swcore_125_signoff_03, bombarral_125_signoff_04, swcore_125_release_01, bombarral_125_release_01 |
| Core clock 8.0 ns, func and bist (shift at 25 MHz), slow and fast corners | partition +0.310 / +0.076 ns; chip +0.530 / +0.064 ns; flat across both levels +0.323 / +0.069 ns | swcore_125_signoff_03, bombarral_125_signoff_04, `make grade125-flat-timing` |
| The same with the metal fill's coupling (estimate, fill grounded) | +0.331 / +0.083 ns, typical corner included | `make grade125-fill-coupling` |
| Partition views against flat timing | within 0.02 ns at every partition pin in func, shift and bist | `make grade125-view-match` |
| RMII output valid after the `clk_ref` pad edge, 10 pF (at most 12 ns) | 9.822 ns (held 3.258 ns) | `make grade125-board-timing` |
| RMII input set-up and hold at the `clk_ref` pad (4 ns and 2 ns) | 1.736 ns and 0.421 ns needed | `make grade125-board-timing` |
| MISO valid after falling SCK, 10 pF (at most 40 ns) | 11.593 ns | `make grade125-board-timing` |
| Scan ports in shift (30 ns) | scan_in 3.573 ns, scan_en 14.305 ns, scan_out valid 11.836 ns | `make grade125-board-timing` |
| Bank-read latency (at most 6 cycles) | 6 on the routed netlists of both levels | `make grade125-gate-latency-routed` |
| Partition logic cells (24,000 at synthesis) | 23,341 | swcore_125_signoff_03 |
| Outline (53%) | 52.86% of the core less the keep-out | `make grade125-check-utilization` |
| Static IR drop (3% summed) | 0.520% (VDD) summed at the partition's pins; chip 0.467% | bombarral_125_signoff_04, `make grade125-check-ir-sum` |
| Grid DC current density | worst 0.36 of the limit (chip), 0.20 (partition) | `make grade125-check-current-density` |
| Scan | 7,726 and 7,728 flops, a pattern shifted through both intact, capture cycle | `make grade125-scan-shift` |
| `scan_en` at the gates' test enables in shift | partition gates +18.721 / +0.394 ns, chip gates +18.630 / +1.063 ns | `make grade125-enable-timing` |
| DRC (density included) and LVS | both levels clean (chip: 863 rules with density) | swcore_125_signoff_03, bombarral_125_signoff_04 |
| Coverage and mutants | chip run: lines 98.4%, branches 97.5%, mutants 90% and 95% in control | bombarral_125_signoff_04 |

`make handoff-125` built the grade's 26 files into build/handoff_125. Before the repair, on a build of commit
`dba6b41`, both grade levels gave SIGNOFF PASS (runs/release_08.rst).

## Release 1.2

Release 1.2 is ECO 1 on release 1.1: every clock gate takes `scan_en` on its test enable in place of `test_mode`,
so that capture exercises the gates' enables and the chip forwards frames in test mode (design review, rows I and
E1 to E4). Its build commit is `2994534`. From a fresh clone of it, with an empty build folder,
`make signoff THREADS=8 TOOL_THREADS=7 SIGNOFF_FLAGS=--record`, `make handoff`,
`signoff run signoff/swcore_eco1.toml --release` and `signoff run signoff/bombarral_eco1.toml --release` were run
(runs/release_05.rst). What changed:

- The RTL frozen at `9b7eb09` and release 1.1's scripts were unchanged, and make rebuilt release 1.1. The
  RTL and bench changes were patches in `eco/`, applied to a copy; `make eco1-lint` held the patched RTL to
  connected instance pins.
- The ECO is a scripted stage on each level's released routed database, partition first, in metal only: 1 moved
  connection and 2 rerouted nets in the partition, 41 moved pins and 46 rerouted nets at the chip, no cell
  added, removed, moved or resized. The partition's views are written again from sign-off's extraction of its
  ECO layout, and the chip's ECO reads them.
- Sign-off configurations `swcore_eco1` and `bombarral_eco1` (now in `eco/eco1/`) include the base levels'
  locked limits and add a frozen table against release 1.1's routed layouts, goals of no cell changed,
  equivalence to the patched RTL with `test_mode` free, and faults that leave one gate on `test_mode`.
- The bench runs forwarding in test mode as one of its twelve runs, and the workload run raises `scan_en` so
  that every gate's test enable toggles. The scan shift simulation adds a capture cycle in which a closed gate's
  register keeps its value. The floorplan check script holds both ECO layouts to a test enable reached from
  `scan_en` at every gate.
- The partition's `test_mode` pin has no load inside; it stays so that the pins are as released.

Release 1.2's build and its figures are those of commit `2994534`, where its make targets, configurations and
ECO stages run.

Release 1.1 is commit `d909d52` (tag `v1.1`, runs/release_04.rst), and release 1.0 is commit `1c2debc` (tag
`v1.0`, with the build inputs of commit `1d51070`, runs/release_03.rst).

## Release 1.1

Release 1.1 is tag `v1.1`, on the commit that adds this run's figures and records to commit `d909d52` and changes
no file that the build reads but runs/signoff.csv. From a fresh clone of `d909d52`, with an empty build folder,
`make signoff THREADS=8 TOOL_THREADS=7 SIGNOFF_FLAGS=--record`,
`make handoff`, `signoff run signoff/bombarral.toml --release` and `signoff run signoff/swcore.toml --release`
were run (runs/release_04.rst). The RTL, outline and pad map are those of release 1.0. What changed:

- The partition's timing views are written from sign-off's extraction of its final layout. Written from the
  flow's own extraction, they had read the partition's input hold up to 0.137 ns and its output setup up to
  0.366 ns better than flat timing of both netlists. Every partition pin now agrees with flat timing within
  0.02 ns, setup and hold, in func, shift and bist at the slow and fast corners, and `make view-match` checks it.
  The chip's last ECO gives the partition's clock pin 0.02 ns more hold uncertainty, the match's tolerance, in
  place of 0.07 ns.
- The views' setup and recovery checks on `rst_core_n` and `rst_switch_n` carry the partition's inner clock
  latency, since the chip bounds those inputs by `set_max_delay -ignore_clock_latency` in the shift mode.
- Flat timing counts the partition's coupling on the nets that cross its pins, which the timer had dropped.
- The chip's placement puts a cell between units with the one unit its outputs feed, and each side's
  `latency_pair` with that side's first port. The gate that merged the broadcast latency clear into port 3's
  latency maximum had stood outside every fence, so that path crossed the chip twice and lost its setup to the
  fill's coupling.
- `make fill-coupling` is one of the checks of `make signoff`: flat timing of both levels with the fill's
  estimate must keep positive slack in func, shift and bist at the slow, fast and typical corners. It now takes
  about five minutes in place of 33.
- The chip's last ECO repairs setup by sizing only.


## What is closed and what is open

Closed: the specification, interface and budgets (doc/), the cell protocol and link pipeline model-checked in
Murphi, the full RTL at size with ECO 1's change and the repair of release 1.3, the testbench with its patches and
the reference model, both levels of release 1.3 and of release 2.0 (the 125 MHz grade) through sign-off with
SIGNOFF PASS and their release runs, the hand-off packages of both, and the project's own checks on the layouts of
both: the gates' test enables traced to `scan_en`, the scan shift simulation with its capture
cycle, the routed read latency, flat timing across both levels in every mode and corner, the partition views' match
to flat timing, flat timing with the metal fill's coupling, utilization, the keep-out, the summed IR drop, the
grid's current density, the four-state run, the board timing table, `scan_en` at the gates' test enables in
shift, the gates' toggles in the bench, the repair's bench cases on the RTL before the repair, and the bank write
bound. Each of these checks has been seen to fail on a bad input by its fault target. signoff/pending holds no row.
`make signoff` as one command from a fresh clone of `2845586` passed (runs/release_11.rst), with the final DEF
and netlists of all four levels equal to the project build folder's and every recorded figure unchanged; the
release runs (`--release`) and the hand-off packages were not repeated on that build.

Open, and listed in the design review where it came from a finding:
- The chip placement's fence rule joins a cell between units in rounds, and a cell whose only known neighbour in
  the first round is a wide net's driver joins that driver's unit before its other side is known (design review,
  row V4). The grade's chip meets the fill check by its setup round's margin; the rule itself, a release stage
  script, is unchanged.
- CI took 31 minutes at `d62504e` beside a whole sign-off run and the own checks; it was not timed on an idle
  machine, and the 20-minute aim (design review, row G5) is not met.
- The bank write bound is derived by reasoning (Specification, section Repair) and checked over the bench's
  traffic by `make sim-word-bound`; no formal proof covers it.
- The flow's own timing reports of both chips read the `irq` output 1.0 ns (release) and 1.6 ns (grade) short
  after detailed routing, where sign-off reads it +1.077 ns at the slow corner. In the release's report the
  interrupt register's clock arrives 3.934 ns after the `clk_core` pad, where sign-off's parasitics give 1.941 ns
  (Integration, section Clocks), and the pad drives 11.62 pF; the clock path was not traced further.
- 125 MHz grade: the chip's last setup round may change the clock tree. On the build of `dba6b41` it left two
  clock buffers without loads; on the repaired build, in both of its rounds, it left none. Holding the clock
  network with `set_dont_touch` during that round has not been done.
- 125 MHz grade: the locked four-state bench clocks `clk_core` at 8.51 ns, so `make grade125-xcheck` runs the
  grade's RTL at the release's period.
- The metal fill's coupling is an estimate of the project's, with the fill taken as grounded. No extraction
  deck of the kit has measured it, and sign-off does not count it.
- The `test_mode` run forwards, drops and checks frames against the model but sends no PTP or priority frame and
  reads no counter. The `reset_chip` run lowers `test_mode` while `rst_n` is high, which the interface does not
  ask for.
- Sign-off's coverage of this design counts lines and branches, not toggles, so the toggles of `clock_gate`
  (design review, row E2) rest on the project's `make eco1-gate-toggles`.
- The BIST fault run plants SRAM faults with a bind into the macros' models, which sign-off's design check does not
  allow in its bench, so it runs beside sign-off (`make sim-bist-faults`, `make sim-bist-faults-mutants`). The bank
  write bound's checker binds into `swcore` for the same reason and runs beside sign-off too.
- The aligned-ports case covers one bulk permutation of untagged frames at one phase of `clk_ref` to `clk_core`,
  and the runt case port 2 with untagged frames.
- The cell count is 1.7 times the estimate (Specification, section Size). The partition's synthesis
  holds 23,365 logic cells against its allowance of 24,000.
- The tester timing of the functional pins in scan shift is the project's own (inputs change half a period after
  the clock edge, outputs are strobed 4 ns before the next), since the specification gives only the scan pins'.
- The flow's own extraction reads the RMII and `irq` outputs up to 1.4 ns short, because it counts the bond pads'
  stacked plates, so the last ECO of each level repairs on sign-off's parasitics.
- The partition's views read `rst_core_n` and `rst_switch_n` about 1.4 ns pessimistic in func and bist at the
  slow corner, the price of reading them right in the shift mode (design review, finding T).

## Building and testing

The test command is `make ci` (run by `.ci/run` with eight threads): the lint of the RTL and its fault case,
coverage and the mutant draw, the four-state check, the bench's fault runs, the repair's bench cases and the bank
write bound on the RTL before the repair, the switching estimate's fault case, the sign-off command's lock, design
and bench checks of both levels, the partition through placement with its floorplan check, the gate check's and
the floorplan check's fault cases, the equivalence check of the placed partition, early sign-off of the placed
partition and of the placed chip, and for the 125 MHz grade the lock, design and bench checks of both levels, the
bench's fault run with the release's time base step and the four-state check. At commit `d62504e`, `.ci/run`
(`make ci THREADS=8`) from a fresh clone with an empty home folder passed its 25 steps in 31 minutes (1,853 s of
steps) while the chip's whole sign-off run and the own checks shared the machine: the mutant draw took 406 s, the
chip's placement with the partition's layout and views 256 s, and the BIST fault mutants 157 s. That is over the
20 minutes that CI aims at; it was not timed on an idle machine.

`make signoff` builds and signs off both products: the release (`make signoff-release`: both levels to GDS, the
whole sign-off of `swcore` and then of `bombarral`, and the project's own checks, `make signoff-scripts`), then the
125 MHz grade (`make signoff-grade125`: both grade levels to GDS, the whole sign-off of `swcore_125` and then of
`bombarral_125`, and the own checks on the grade's layouts, `make signoff-scripts-125`), then the grade's
placement, equivalence and early sign-off (`make signoff-release-checks`), the chip's early run on the placement
that the grade's layout made against the partition's final views. `SIGNOFF_FLAGS` passes `--record` or
`--release` to every whole run. Each level's layout runs sign-off's parasitics and slack on its routed layout
for the last ECO, which repairs on them; make prints those lines marked `before the last ECO`, and a chip's slack
misses there are expected: the whole run is the verdict. `make handoff` gathers the release's GDS, netlists, sign-off parasitics,
constraints, abstract and timing views, the pad map and the routed read latency, and `make handoff-125` the same of
the grade's layouts into build/handoff_125. Other targets: `make eco1-sim` (the bench runs), `make sim-word-bound`,
`make swcore-place`, `make swcore-125-place`, `make bombarral-125-gds`, `make grade125-sim`, `make board-timing`,
`make fill-coupling`, `make view-match`, `make path-picture`, `make cell-count`, `make doc-pad-map`, `make model`
(the Murphi models, outside CI), `make help` for the list.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the IHP SG13G2 kit in
`$PDK_ROOT`, and the synthesis, placement and routing, simulation and equivalence tools named in tools/README.rst,
with OpenROAD, OpenSTA and KLayout for pictures, layout views, fill and the board timing table. `build/` holds
every output and is never committed.

## Layout

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL: common wrappers, swcore, port unit, chip level; file lists `rtl/*.f` |
| tb/, model/ | chip testbench (locked), reference model, scan shift bench |
| bench/ | the project's bench patch with the repair's cases, and the bank write bound's checker |
| eco/ | ECO 1's bench patches (locked), applied by make to a copy under build/src; ECO 1's RTL patch and, in eco/eco1/, its make fragments and configurations, which run at commit `2994534` |
| designs/ | design descriptions for sign-off (file lists generated by `scripts/design_files.py`) |
| constraints/ | SDC by level and mode (`func`, `shift`, `bist`), the partition's of ECO 1, and the grade's in constraints/grade125 |
| flow/ | Tcl flow: common library, per-level setup, floorplan, power grid, placement, scan, clocks, shift mode, routing, ECO, GDS and fill; ECO 1's stages (`flow/*/eco1.tcl`, `flow/eco/`) |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration and locked limits |
| views/ | timing view and model of the platform's bond pad, which the platform leaves without them |
| formal/ | Murphi models of the cell protocol and the link pipeline |
| doc/ | specification, interface, budgets, floorplans, pad map, integration and hand-off notes, design review |
| runs/ | run table, records and pictures |
| scripts/ | own checks: floorplan, utilization, keep-out, scan, flat timing, view match, IR sum, current density, board timing, fill coupling and path pictures, switching estimate, pad table, CI steps |
| tests/cases/ | bad inputs of the own checks |
