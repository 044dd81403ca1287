# Bombarral-PBS

Bombarral-PBS is an eight-port 100 Mb/s RMII Ethernet switch for an IEC 61850 process bus, a padded chip in IHP
SG13G2 with a 117.5 MHz core clock. GOOSE and sampled-value frames are forwarded by a 1,024-entry APPID table and
leave cut-through, other traffic is stored and forwarded by per-port bulk masks, and PTP event messages get their
residence time added to the correction field. The hardened partition `swcore` at the centre holds the 16 KB frame
buffer in four banks, the crossbar, the buffer manager, the APPID filter and the memory BIST. The chip level holds
the pad ring, the eight port units, SPI, registers and the time base.

![Final chip layout: pad ring, swcore at the centre, the routed ring of port units, keep-out at the north-east corner](runs/release_03.png)

The design is signed off. One `make signoff` from a clean checkout of commit `1d51070` rebuilt both levels to
GDS, ECOs included, and gave SIGNOFF PASS for the partition (run swcore_signoff_06) and for the chip (run
bombarral_signoff_05), with every project check passing, and the release runs pass with nothing open. The RTL is
frozen at commit `9b7eb09`, and the outline and pad map with it: a 2.88 mm square die (Chip floorplan, section
Outline; Pad map). Sign-off does not count the metal fill's coupling, and the project's estimate of it leaves the
setup of the chip's register-read paths open (see below).

## Targets and results

Every figure comes from the clean run of commit `1d51070` (runs/release_03.rst), at the slow and fast corners
with sign-off's extraction and 5% derates unless the row says otherwise. runs/index.rst lists every run.

| Target | Specification | Measured | Run or check |
| --- | --- | --- | --- |
| Forwarding at line rate, all ports both ways | 100% | 100.0% | bench `workload` in bombarral_signoff_05 |
| Priority frames lost in the workload | 0 | 0 | bench `workload` in bombarral_signoff_05 |
| Bank-read latency, farthest bank, no contention | at most 6 cycles | 6 on the RTL and on the routed netlists of both levels | bench `workload`, `make gate-latency-routed` |
| Core clock 8.51 ns, func, shift and bist, slow and fast corners | setup and hold met | partition +0.412 / +0.097 ns; chip +0.258 / +0.081 ns; flat across both levels met in every mode and corner, hold +0.069 ns at the fast corner | swcore_signoff_06, bombarral_signoff_05, `make flat-timing` |
| RMII output valid after the `clk_ref` pad edge, 10 pF | at most 12 ns | 10.141 ns (held 3.248 ns) | `make board-timing` on bombarral_signoff_05 |
| RMII input set-up and hold at the `clk_ref` pad | 4 ns and 2 ns | 1.972 ns and 0.292 ns needed | `make board-timing` |
| MISO valid after falling SCK, 10 pF | at most 40 ns | 11.196 ns | `make board-timing` |
| MOSI set-up and hold at rising SCK | 10 ns each | -0.743 ns and 2.968 ns needed | `make board-timing` |
| Select set-up and hold at rising SCK | 10 ns each | -0.426 ns and 2.294 ns needed (recovery and removal of the clear) | `make board-timing` |
| Scan ports in shift, 25 MHz | the interface's tester timing: inputs set up and outputs valid within 30 ns | scan_in 3.777 ns, scan_en 12.585 ns, scan_out valid 12.171 ns, no hold needed | `make board-timing` |
| Clock and port skew at the port registers | within the specification's limits | 27 of 27 items | bombarral_signoff_05 |
| Size | about 33,000 cells | 56,096 at synthesis (swcore 24,237, chip level 31,859) | Specification, section Size |
| Partition ceiling | 16,000 cells (24,000 at synthesis) | 23,430 logic cells; sign-off size passes | swcore_signoff_06 |
| Outline | 53% flat at RTL freeze, or the pad ring | 2.88 mm die; 52.75% of the core less the keep-out | `make check-utilization` |
| Keep-out 350 x 350 um, north-east | no cells, no Metal1-Metal4, no fill | none | `make check-keepout`, the fill's own check |
| I/O supplies, 24 outputs switching together | within budget | 375 mV against 400 mV, 16 mA cell, five IOVDD and five IOVSS | `make doc-switching-estimate` |
| Static IR drop | 1% partition, 2% chip, 3% summed | 0.076% partition, 0.446% (VDD) chip, 0.513% summed at the partition's pins | swcore_signoff_06, bombarral_signoff_05, `make check-ir-sum` |
| Grid DC current density | within the technology's limits | worst 0.29 of the limit (chip), 0.20 (partition) | `make check-current-density` |
| Scan | two equal chains through the partition | 7,730 and 7,732 flops, a pattern shifted through both intact | `make bombarral-scan-check`, `make scan-shift` |
| DRC (density included) and LVS | clean | both levels: 0 markers with the main and extra rules and density, LVS clean | swcore_signoff_06, bombarral_signoff_05 |
| Coverage | 90% of lines and branches | 98.4% and 97.3% (chip run), 98.3% and 97.6% (partition run) | bombarral_signoff_05, swcore_signoff_06 |
| Mutants | 85% of 30, 70% of 20 in control | partition draw 86.7% and 70%; chip draw 86.7% and 95% | swcore_signoff_06, bombarral_signoff_05 |
| Sign-off | SIGNOFF PASS | PASS at both levels; release runs PASS, nothing open | swcore_signoff_06, bombarral_signoff_05, swcore_release_02, bombarral_release_01 |

## Release 1.0

Release 1.0 is tag `v1.0`. Its build inputs are those of commit `1d51070`. From a fresh clone of it, with an empty
build folder, `make signoff THREADS=8 TOOL_THREADS=7 SIGNOFF_FLAGS=--record`, `make handoff`, `signoff run
signoff/bombarral.toml --release` and `signoff run signoff/swcore.toml --release` were run (runs/release_03.rst).
The tagged commit adds the run's figures to the documents and records, and changes no file that the build reads but
runs/signoff.csv, which now holds the figures that the run recorded. The hand-off package, and what no check saw,
are listed in the Hand-off notes.

## What is closed and what is open

Closed: the specification, interface and budgets (doc/), the cell protocol and link pipeline model-checked in
Murphi, the full RTL at size and frozen, the testbench and reference model, both levels through sign-off with
SIGNOFF PASS and through their release runs, the hand-off package, and the project's own checks on the final
layouts: the scan shift simulation, the routed read latency, flat timing across both levels in every mode and
corner, utilization, the keep-out, the summed IR drop, the grid's current density, the four-state run and the
board timing table. Each of these checks has been seen to fail on a bad input by its fault target. signoff/pending
holds no row.

Open, and listed in the design review where it came from a finding:
- No timing run counts the coupling to the metal fill, since sign-off extracts from the DEF and the fill is added
  to the GDS only. `make fill-coupling` estimates it with the fill taken as grounded, an upper
  bound. Hold keeps its 0.05 ns margin (no end under 0.2 ns loses more than 18.6 ps), but setup in func at the slow
  corner, on the register-read paths from the port units into `u_regs.latency_pair`, loses up to 0.436 ns and reads
  -0.124 ns in flat timing with the fill. The release therefore has no shown setup margin for the fill on those
  paths. A setup margin of about 0.45 ns on them in the last ECO, or the chip's own fill kept further from signal
  wires, would cover it; neither was tried (runs/release_03.rst).
- Frame forwarding in test mode is undefined, since the clock gates are held open there. The bench keeps a test of
  it (`+test=test_mode`) that fails on the design and is not run (design review, finding I).
- The BIST fault run plants SRAM faults with a bind into the macros' models, which sign-off's design check does not
  allow in its bench, so it runs beside sign-off (`make sim-bist-faults`, `make sim-bist-faults-mutants`), and
  sign-off's draw still counts partition mutants 8 and 102 as survivors although that run catches both. The
  partition draw's other survivors are listed with their reasons in runs/bench_03.rst.
- The cell count is 1.7 times the estimate (Specification, section Size). The partition's synthesis
  holds 23,430 logic cells against its allowance of 24,000.
- The bench's runs take 30 s in all on a quiet machine (32 s in the chip's run of the release), and over 40 s under
  load, where sign-off notes that they slow the gate-level and mutant runs.
- The tester timing of the functional pins in scan shift is the project's own (inputs change half a period after
  the clock edge, outputs are strobed 4 ns before the next), since the specification gives only the scan pins'.
- The flow's own extraction reads the RMII and `irq` outputs up to 1.4 ns short, because it counts the bond pads'
  stacked plates, so the last ECO of each level repairs on sign-off's parasitics.

## Building and testing

The test command is `make ci` (run by `.ci/run` with eight threads): the sign-off command's lock, design and bench
checks of both levels, coverage and the mutant draw, the four-state check of the control outputs after reset, the
bench's fault runs (select timing, reset release, BIST faults and their mutants), the switching estimate's fault
cases, the partition through placement with its floorplan check and its fault case and the equivalence check, early
sign-off of both levels, and the chip through placement. At commit `45ef9dd`, whose CI steps and their inputs are
those of the release, `.ci/run` from a fresh clone with an empty home folder passed its 16 steps in 1,404 s (23
minutes) while a whole sign-off run shared the machine, over the 20 minutes that CI aims at. The mutant draw takes
507 s of it (runs/release_01.rst).

`make signoff` builds both levels to GDS, ECOs included, runs the partition's and then the chip's whole sign-off,
and ends with the project's own checks (`make signoff-scripts`). `SIGNOFF_FLAGS` passes `--record` or
`--release` to both whole runs. `make handoff` gathers the GDS, netlists, sign-off parasitics, constraints,
abstract and timing views, the pad map and the routed read latency. Other targets: `make sim` (the bench runs),
`make swcore-place`, `make bombarral-eco`, `make bombarral-gds`, `make board-timing`, `make fill-coupling`,
`make cell-count`, `make doc-pad-map`, `make model` (the Murphi models, outside CI), `make help` for the list.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the IHP SG13G2 kit in
`$PDK_ROOT`, and the synthesis, placement and routing, simulation and equivalence tools named in tools/README.rst,
with OpenROAD, OpenSTA and KLayout for pictures, layout views, fill and the board timing table. `build/` holds
every output and is never committed.

## Layout

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL: common wrappers, swcore, port unit, chip level; file lists `rtl/*.f` |
| tb/, model/ | chip testbench, reference model, scan shift bench |
| designs/ | design descriptions for sign-off (file lists generated by `scripts/design_files.py`) |
| constraints/ | SDC by level and mode (`func`, `shift`, `bist`) |
| flow/ | Tcl flow: common library, per-level setup, floorplan, power grid, placement, scan, clocks, shift mode, routing, ECO, GDS and fill |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration and locked limits |
| views/ | timing view and model of the platform's bond pad, which the platform leaves without them |
| formal/ | Murphi models of the cell protocol and the link pipeline |
| doc/ | specification, interface, budgets, floorplans, pad map, integration and hand-off notes, design review |
| runs/ | run table, records and pictures |
| scripts/ | own checks: floorplan, utilization, keep-out, scan, flat timing, IR sum, current density, board timing, fill coupling, switching estimate, pad table, CI steps |
| tests/cases/ | bad inputs of the own checks |
