# Bombarral-PBS

Bombarral-PBS is an eight-port 100 Mb/s RMII Ethernet switch for an IEC 61850 process bus, a padded chip in IHP
SG13G2 with a 117.5 MHz core clock. GOOSE and sampled-value frames are forwarded by a 1,024-entry APPID table and
leave cut-through, other traffic is stored and forwarded by per-port bulk masks, and PTP event messages get their
residence time added to the correction field. The hardened partition `swcore` at the centre holds the 16 KB frame
buffer in four banks, the crossbar, the buffer manager, the APPID filter and the memory BIST. The chip level holds
the pad ring, the eight port units, SPI, registers and the time base.

![Final chip layout: pad ring, swcore at the centre, the routed ring of port units, keep-out at the north-east corner](runs/release_04.png)

The picture is release 1.1's layout (run bombarral_signoff_07); ECO 1 changed it only in the 46 nets drawn in
runs/release_05_nets.png. The design is signed off at release 1.2, which is ECO 1 on release 1.1: every clock
gate takes `scan_en` on its test enable, in metal only. One `make signoff` from a clean checkout of commit
`2994534` rebuilt release 1.1's layouts of both levels, made the ECO on each and gave SIGNOFF PASS for the
partition (run swcore_eco1_signoff_01) and for the chip (run bombarral_eco1_signoff_01), with every project check
passing, and the release runs of both ECO configurations pass with nothing open. The RTL is frozen at commit
`9b7eb09`, with ECO 1's patch in `eco/`, and the outline and pad map with it: a 2.88 mm square die (Chip
floorplan, section Outline; Pad map). Release 2.0 adds a 125 MHz grade of the same chip beside release 1.2, on the
same die: on a build of commit `dba6b41` both grade levels give SIGNOFF PASS, and its release runs and a clean
rebuild are still to come (section Release 2.0).

## Targets and results

Release 1.2's figures come from the clean run of commit `2994534` (runs/release_05.rst). The 125 MHz grade's come
from a build of commit `dba6b41` in a clone of its own (runs/release_08.rst): the whole runs swcore_125_signoff_02
and bombarral_125_signoff_02 and the grade's own checks (`make signoff-scripts-125`, named in the last column by
their release 1.2 counterparts). All are at the slow and fast corners with sign-off's extraction and 5% derates
unless the row says otherwise. runs/index.rst lists every run.

| Target | Specification | Release 1.2 | 125 MHz grade | Run or check |
| --- | --- | --- | --- | --- |
| Forwarding at line rate, all ports both ways, as a permutation of mixed frames of 64 to 400 bytes with FCS | 100% | 100.0% | 100.0% at 8.0 ns | bench `workload` in bombarral_eco1_signoff_01 |
| Priority frames lost in the workload | 0 | 0 | 0 | bench `workload` in bombarral_eco1_signoff_01 |
| Bank-read latency, farthest bank, no contention | at most 6 cycles | 6 on the RTL and on the routed netlists of both levels | 6 on the RTL and on the routed netlists of both levels | bench `workload`, `make gate-latency-routed` |
| Core clock 8.51 ns, func, shift and bist, slow and fast corners | setup and hold met | partition +0.412 / +0.097 ns; chip +0.364 / +0.060 ns; flat across both levels +0.364 / +0.060 ns | 8.0 ns: partition +0.176 / +0.095 ns; chip +0.083 / +0.050 ns; flat +0.083 / +0.050 ns | swcore_eco1_signoff_01, bombarral_eco1_signoff_01, `make flat-timing` |
| The same with the metal fill's coupling (estimate, fill grounded) | no negative slack in any mode at the slow and fast corners | +0.283 / +0.080 ns, typical corner included | +0.011 / +0.070 ns | `make fill-coupling` |
| Partition views against flat timing at every partition pin | within a stated tolerance, or pessimistic | within 0.02 ns: at most 0.019 ns optimistic (hold of `igr3_eof`, shift at the slow corner), every pin in func, shift and bist at the slow and fast corners | within 0.02 ns at every pin, every mode at the slow and fast corners | `make view-match` |
| RMII output valid after the `clk_ref` pad edge, 10 pF | at most 12 ns | 9.946 ns (held 3.260 ns) | 9.796 ns (held 3.241 ns) | `make board-timing` on bombarral_eco1_signoff_01 |
| RMII input set-up and hold at the `clk_ref` pad | 4 ns and 2 ns | 1.849 ns and 0.398 ns needed | 1.751 ns and 0.401 ns needed | `make board-timing` |
| MISO valid after falling SCK, 10 pF | at most 40 ns | 12.230 ns | 12.706 ns | `make board-timing` |
| MOSI set-up and hold at rising SCK | 10 ns each | -1.004 ns and 3.719 ns needed | -1.363 ns and 4.915 ns needed | `make board-timing` |
| Select set-up and hold at rising SCK | 10 ns each | -0.417 ns and 2.112 ns needed (recovery and removal of the clear) | -0.664 ns and 3.153 ns needed | `make board-timing` |
| Scan ports in shift, 25 MHz | the interface's tester timing: inputs set up and outputs valid within 30 ns | scan_in 3.706 ns, scan_en 10.922 ns, scan_out valid 11.566 ns, no hold needed | scan_in 3.482 ns, scan_en 12.794 ns, scan_out valid 11.486 ns, no hold needed | `make board-timing` |
| Clock gates' test enable (ECO 1) | every gate from `scan_en`, in metal only on release 1.1's layouts | 345 gates (partition) and 216 (chip) reach `scan_en` and none `test_mode`; 0 cells added, removed, moved or resized; 2 and 46 nets routed again | 345 and 216 gates reach `scan_en` from the RTL; none `test_mode` | swcore_eco1_signoff_01 and bombarral_eco1_signoff_01 (frozen, goals, equiv), `make eco1-check-gates` |
| `scan_en` at the gates' test enables in shift | setup and hold met at the slow and fast corners | worst setup +18.087 ns and hold +0.345 ns (partition); chip +20.124 and +0.833 ns | worst setup +18.293 ns and hold +0.440 ns (partition); chip +16.956 and +0.956 ns | `make eco1-enable-timing` |
| Frame forwarding in test mode | forwarded by the rules of normal operation, with `scan_en` low | bench `test_mode` passes on the RTL and on the netlists of both levels; fails on release 1.1 | bench `test_mode` passes at 8.0 ns on the RTL and the netlists | bench and gatesim in both runs, `make eco1-sim-release-rtl` |
| Scan capture with `scan_en` low | a gated register loads only with its enable high | kept and loaded as expected at both levels | kept and loaded as expected at both levels | `make eco1-scan-shift` |
| Clock and port skew at the port registers | within the specification's limits | 27 of 27 items | 27 of 27 items | bombarral_eco1_signoff_01 |
| Size | about 33,000 cells | 56,203 at synthesis (swcore 24,237, chip level 31,966) | 56,036 at synthesis (swcore 24,295, chip level 31,741) | Specification, section Size |
| Partition ceiling | 16,000 cells (24,000 at synthesis) | 23,430 logic cells; sign-off size passes | 23,366 logic cells; sign-off size passes | swcore_eco1_signoff_01 |
| Outline | 53% flat at RTL freeze, or the pad ring | 2.88 mm die; 52.84% of the core less the keep-out | release 1.2's die; 52.57% | `make check-utilization` |
| Keep-out 350 x 350 um, north-east | no cells, no Metal1-Metal4, no fill | none | none | `make check-keepout`, the fill's own check |
| I/O supplies, 24 outputs switching together | within budget | 375 mV against 400 mV, 16 mA cell, five IOVDD and five IOVSS | the same pads, cells and outputs as release 1.2 | `make doc-switching-estimate` |
| Static IR drop | 1% partition, 2% chip, 3% summed | 0.076% partition, 0.472% (VDD) chip, 0.517% summed at the partition's pins | 0.078% partition, 0.456% (VDD) chip, 0.534% summed at the partition's pins | swcore_eco1_signoff_01, bombarral_eco1_signoff_01, `make check-ir-sum` |
| Grid DC current density | within the technology's limits | worst 0.33 of the limit (chip), 0.20 (partition) | worst 0.31 of the limit (chip), 0.18 (partition) | `make check-current-density` |
| Scan | two equal chains through the partition | 7,730 and 7,732 flops, a pattern shifted through both intact | 7,730 and 7,732 flops, a pattern shifted through both intact | `make bombarral-scan-check`, `make scan-shift` |
| DRC (density included) and LVS | clean | both levels: 0 markers with the main and extra rules and density, LVS clean | both levels: 0 markers with the main and extra rules and density, LVS clean | swcore_eco1_signoff_01, bombarral_eco1_signoff_01 |
| Coverage | 90% of lines and branches | 98.4% and 97.5% (chip run), 98.3% and 97.6% (partition run); every port bit of `clock_gate` toggles | 98.4% and 97.5% (chip run), 98.3% and 97.6% (partition run); every port bit of `clock_gate` toggles | bombarral_eco1_signoff_01, swcore_eco1_signoff_01, `make eco1-gate-toggles` |
| Mutants | 85% of 30, 70% of 20 in control | partition draw 86.7% and 70%; chip draw 86.7% and 95% | partition draw 86.7% and 70%; chip draw 90% and 95% | swcore_eco1_signoff_01, bombarral_eco1_signoff_01 |
| Sign-off | SIGNOFF PASS | PASS at both levels; release runs PASS, nothing open | PASS at both levels; release runs not run | swcore_eco1_signoff_01, bombarral_eco1_signoff_01, swcore_eco1_release_01, bombarral_eco1_release_01 |

## Release 2.0

Release 2.0 adds the 125 MHz grade beside release 1.2: `clk_core` at 8.0 ns in func and bist, on release 1.2's
die, pad map, keep-out and supply pads, with the same function, memories and bench (Specification, section 125 MHz
grade; design review, rows G1 to G5). Its levels are `swcore_125` and `bombarral_125`, with the configurations
`signoff/swcore_125.toml` and `signoff/bombarral_125.toml` and the locked limits of their own names. What changed:

- The grade's sources are release 1.2's with `grade/g125_rtl.patch`, which sets the time base step to 0x80000
  and the reference model's step and period with it; `make grade125-src` applies it to a copy in
  `build/grade125/src`. The locked bench passes all twelve runs at 8.0 ns, `ptp` first (`make grade125-sim`), and
  fails the `ptp` run on the grade's RTL with release 1.2's step (`make grade125-sim-release-step`, and the grade
  configurations' fault). No other RTL change was needed.
- The grade's levels run release 1.1's stage scripts unchanged, each through `flow/grade125/run.tcl` with the
  level's settings file, which holds the grade's values in place of the release's: the period, the way SRAMs'
  clock lead (0.85 ns, accepted from 0.75 to 1.0 ns), the chip's constraints in `constraints/grade125`, the
  detailed route's overflow guard and the clock stage's balancing rounds. Grade-only stages place `u_refmux` in
  front of the `clk_ref` pad and add a setup round on sign-off's parasitics after the last ECO of each level.
  Every file that release 1.1's build and ECO 1 read is as in `2994534`, and `make signoff` still builds and signs
  off release 1.2.
- The trial of both levels at 8.0 ns came before routing (runs/release_06.rst): 23,366 partition logic cells at
  synthesis against 24,000, 45.99% placed, and no endpoint that needed an RTL change.

The grade's build commit is `dba6b41`, built in a clone of its own with an empty build folder for its levels
(runs/release_08.rst). `swcore_125` gives SIGNOFF PASS (run swcore_125_signoff_02, setup +0.176 ns, hold
+0.095 ns). The chip then gives SIGNOFF PASS too (run bombarral_125_signoff_02, +0.083 ns,
+0.050 ns). Every own check on the grade's layouts passes but the document figures: the chip's last setup round changed the clock tree and left two clock buffers without a load, on which the insertion report stops
(open, below). The first layout of commit `846840e` (runs/release_07.rst) gave SIGNOFF PASS at both levels
but missed the fill coupling check by 0.119 ns on two partition endpoints; the partition's last setup round now
aims 0.25 ns ahead, and that check passes at +0.011 ns. The grade's release runs, `make handoff-125` and a clean
`make signoff` from a fresh clone have not been run.

## Release 1.2

Release 1.2 is ECO 1 on release 1.1: every clock gate takes `scan_en` on its test enable in place of `test_mode`,
so that capture exercises the gates' enables and the chip forwards frames in test mode (design review, rows I and
E1 to E4). Its build commit is `2994534`. From a fresh clone of it, with an empty build folder,
`make signoff THREADS=8 TOOL_THREADS=7 SIGNOFF_FLAGS=--record`, `make handoff`,
`signoff run signoff/swcore_eco1.toml --release` and `signoff run signoff/bombarral_eco1.toml --release` were run
(runs/release_05.rst). What changed:

- The RTL frozen at `9b7eb09` and release 1.1's scripts are unchanged, and make still rebuilds release 1.1. The
  RTL and bench changes are patches in `eco/`, which `make eco1-src` applies to a copy in `build/eco1/src`;
  `make eco1-lint` holds the patched RTL to connected instance pins.
- The ECO is a scripted stage on each level's released routed database, partition first, in metal only: 1 moved
  connection and 2 rerouted nets in the partition, 41 moved pins and 46 rerouted nets at the chip, no cell
  added, removed, moved or resized. The partition's views are written again from sign-off's extraction of its
  ECO layout, and the chip's ECO reads them.
- Sign-off configurations `swcore_eco1` and `bombarral_eco1` include the base levels' locked limits and add a
  frozen table against release 1.1's routed layouts, goals of no cell changed, equivalence to the patched RTL with
  `test_mode` free, and faults that leave one gate on `test_mode`. The base configurations stay runnable as
  `make signoff-swcore` and `make signoff-chip`.
- The bench runs forwarding in test mode as one of its twelve runs, and the workload run raises `scan_en` so
  that every gate's test enable toggles. The scan shift simulation adds a capture cycle in which a closed gate's
  register keeps its value. The floorplan check script holds both ECO layouts to a test enable reached from
  `scan_en` at every gate.
- The partition's `test_mode` pin has no load inside; it stays so that the pins are as released.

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
Murphi, the full RTL at size and frozen, the testbench and reference model, ECO 1 on both levels with its patches,
its sign-off configurations and its bench, both ECO levels through sign-off with SIGNOFF PASS and through their
release runs, the hand-off package of the ECO layouts, and the project's own checks on the ECO layouts: the gates'
test enables traced to `scan_en`, the scan shift simulation with its capture cycle, the routed read latency, flat
timing across both levels in every mode and corner, the partition views' match to flat timing, flat timing with
the metal fill's coupling, utilization, the keep-out, the summed IR drop, the grid's current density, the
four-state run, the board timing table, `scan_en` at the gates' test enables in shift and the gates' toggles in
the bench. Each of these checks has been seen to fail on a bad input by its fault target. Forwarding in test mode
is defined and tested (design review, row I, closed by the ECO). signoff/pending holds no row.

Open, and listed in the design review where it came from a finding:
- 125 MHz grade: `make signoff` has not been run from a fresh clone since the grade was added, so neither release
  has a clean run of the current commit; the grade's `--release` runs and `make handoff-125` have not been run;
  CI took 40 minutes beside a sign-off run's deck processes at `fbcb57d`, twice its 20-minute aim, mostly
  in the mutant draw and the bench runs of the lock, design and bench checks; it was not timed on an idle machine.
- 125 MHz grade: the chip's last setup round (`flow/bombarral_125/setup_eco.tcl`) may change the clock tree. On
  the build of `dba6b41` it left `clk_core_west_repeater_12` and `clkbuf_leaf_1_clk_core_leaf_40` without loads,
  so `make grade125-doc-figures` fails and the integration notes give the grade's insertion delays of the first
  layout. Holding the clock network with `set_dont_touch` during that round is the fix, not yet run.
- 125 MHz grade: the locked four-state bench clocks `clk_core` at 8.51 ns, so `make grade125-xcheck` runs the
  grade's RTL at release 1.2's period.
- The metal fill's coupling is an estimate of the project's, with the fill taken as grounded. No extraction
  deck of the kit has measured it, and sign-off does not count it.
- The `test_mode` run forwards, drops and checks frames against the model but sends no PTP or priority frame and
  reads no counter. The `reset_chip` run lowers `test_mode` while `rst_n` is high, which the interface does not
  ask for.
- Sign-off's coverage of this design counts lines and branches, not toggles, so the toggles of `clock_gate`
  (design review, row E2) rest on the project's `make eco1-gate-toggles`.
- The BIST fault run plants SRAM faults with a bind into the macros' models, which sign-off's design check does not
  allow in its bench, so it runs beside sign-off (`make sim-bist-faults`, `make sim-bist-faults-mutants`), and
  sign-off's draw still counts partition mutants 8 and 102 as survivors although that run catches both. The
  partition draw's other survivors are listed with their reasons in runs/bench_03.rst.
- The cell count is 1.7 times the estimate (Specification, section Size). The partition's synthesis
  holds 23,430 logic cells against its allowance of 24,000.
- The bench's runs take about 30 s in all on a quiet machine, and about 70 s under load, where sign-off notes that
  over 40 s slows the gate-level and mutant runs.
- The tester timing of the functional pins in scan shift is the project's own (inputs change half a period after
  the clock edge, outputs are strobed 4 ns before the next), since the specification gives only the scan pins'.
- The flow's own extraction reads the RMII and `irq` outputs up to 1.4 ns short, because it counts the bond pads'
  stacked plates, so the last ECO of each level repairs on sign-off's parasitics.
- The partition's views read `rst_core_n` and `rst_switch_n` about 1.4 ns pessimistic in func and bist at the
  slow corner, the price of reading them right in the shift mode (design review, finding T).

## Building and testing

The test command is `make ci` (run by `.ci/run` with eight threads): for release 1.2, the lint of the patched RTL
and its fault case, coverage and the mutant draw on the patched RTL, the four-state check, the bench's fault runs and
the switching estimate's and gate check's fault cases; for the 125 MHz grade, the sign-off command's lock, design
and bench checks of both levels, the bench's fault run with release 1.2's time base step, the four-state check, the
partition through placement with its floorplan check and that check's fault case, the equivalence check of the
placed partition, and early sign-off of the placed partition and of the chip placed against that partition's
views. Release 1.1's and release 1.2's lock, design and bench checks, and release 1.1's partition placement with
its floorplan check and fault case, equivalence check and early sign-off of both levels, moved to `make signoff`
(`make signoff-release-checks`): their RTL, bench and configurations are frozen, the grade runs the same stage
scripts and checks in CI, and `make signoff` rebuilds and signs off both releases anyway. At commit `fbcb57d`, `.ci/run`
(`make ci THREADS=8`) from a fresh clone with an empty home folder passed its 20 steps in 40 minutes (2,390 s)
while three single-threaded deck processes of a whole sign-off run shared the machine: the mutant draw took 726 s,
coverage 267 s, and the grade's two lock, design and bench checks 268 s and 285 s. That is twice the 20 minutes
that CI aims at; it was not timed on an idle machine.

`make signoff` builds and signs off both products: release 1.2 (`make signoff-release12`: release 1.1's levels to
GDS, ECO 1 on each, the whole sign-off of `swcore_eco1` and then of `bombarral_eco1`, and the project's own checks
on the ECO layouts, `make signoff-scripts-eco1`), then the 125 MHz grade (`make signoff-grade125`: both grade
levels to GDS, the whole sign-off of `swcore_125` and then of `bombarral_125`, and the own checks on the grade's
layouts, `make signoff-scripts-125`), then `make signoff-release-checks`. `SIGNOFF_FLAGS` passes `--record` or
`--release` to every whole run. Release 1.1's whole runs and own checks stay as `make signoff-swcore`,
`make signoff-chip` and `make signoff-scripts`.
`make handoff` gathers the ECO layouts' GDS, netlists, sign-off parasitics, constraints, abstract and timing views,
the pad map and the routed read latency, and `make handoff-125` the same of the grade's layouts into
build/handoff_125. Other targets: `make sim` (the bench runs),
`make swcore-place`, `make swcore-125-place`, `make bombarral-125-gds`, `make grade125-sim`, `make swcore-eco1`, `make bombarral-eco1`, `make bombarral-eco1-gds`, `make eco1-net-report`, `make board-timing`, `make fill-coupling`,
`make view-match`, `make path-picture`, `make cell-count`, `make doc-pad-map`, `make model` (the Murphi models,
outside CI), `make help` for the list.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the IHP SG13G2 kit in
`$PDK_ROOT`, and the synthesis, placement and routing, simulation and equivalence tools named in tools/README.rst,
with OpenROAD, OpenSTA and KLayout for pictures, layout views, fill and the board timing table. `build/` holds
every output and is never committed.

## Layout

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL: common wrappers, swcore, port unit, chip level; file lists `rtl/*.f` |
| tb/, model/ | chip testbench, reference model, scan shift bench |
| eco/ | ECO 1's patches of the frozen RTL and bench, applied by make to a copy |
| designs/ | design descriptions for sign-off (file lists generated by `scripts/design_files.py`) |
| constraints/ | SDC by level and mode (`func`, `shift`, `bist`), and the partition's for ECO 1 |
| flow/ | Tcl flow: common library, per-level setup, floorplan, power grid, placement, scan, clocks, shift mode, routing, ECO, GDS and fill; ECO 1's stages (`flow/*/eco1.tcl`, `flow/eco/`) |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration and locked limits |
| views/ | timing view and model of the platform's bond pad, which the platform leaves without them |
| formal/ | Murphi models of the cell protocol and the link pipeline |
| doc/ | specification, interface, budgets, floorplans, pad map, integration and hand-off notes, design review |
| runs/ | run table, records and pictures |
| scripts/ | own checks: floorplan, utilization, keep-out, scan, flat timing, view match, IR sum, current density, board timing, fill coupling and path pictures, switching estimate, pad table, CI steps |
| tests/cases/ | bad inputs of the own checks |
