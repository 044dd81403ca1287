# Bombarral-PBS

Bombarral-PBS is an eight-port 100 Mb/s RMII Ethernet switch for an IEC 61850 process bus, a padded chip in IHP
SG13G2 with a 117.5 MHz core clock. GOOSE and sampled-value frames are forwarded by a 1,024-entry APPID table and
leave cut-through, other traffic is stored and forwarded by per-port bulk masks, and PTP event messages get their
residence time added to the correction field. The hardened partition `swcore` at the centre holds the 16 KB frame
buffer in four banks, the crossbar, the buffer manager, the APPID filter and the memory BIST. The chip level holds
the pad ring, the eight port units, SPI, registers and the time base.

![Placed chip: pad ring, swcore at the centre, port units fenced between their pads and the partition, keep-out at the north-east corner](runs/bombarral_place_03.png)

The partition is routed to GDS and passes its whole sign-off run but for the mutant draw of its own RTL; the chip
is routed to GDS with seal ring and fill and has not had a whole sign-off run. Neither level is signed off.

## Targets and results

Figures come from the tree at commit `7cc3616` and the runs named; runs/index.rst lists every run, and bench figures are from
the sign-off command's bench check on the RTL.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Forwarding at line rate, all ports both ways | 100% | 100.0% | bench `workload` |
| Priority frames lost in the workload | 0 | 0 | bench `workload` |
| Bank-read latency, farthest bank, no contention | at most 6 cycles | 6 on RTL and on the synthesized netlists; routed netlists not run | bench `workload`, `make gate-latency` |
| Core clock 8.51 ns, every mode, slow and fast corners, 5% OCV, extracted | setup and hold met | swcore: met in all modes (sign-off); chip: func and bist met, shift misses hold and recovery from the pads | swcore_signoff_02, bombarral_detail_01 |
| RMII outputs valid 12 ns after the pad edge into 10 pF, held 2 ns | met | slow corner at global route: +1.35 ns setup, +6.22 ns hold, with 3.53 ns of `clk_ref` trunk | bombarral_route_01 |
| RMII inputs set up 4 ns, held 2 ns at the pad | met | slow corner at global route: +1.82 ns setup, +1.50 ns hold | bombarral_route_01 |
| Size | about 33,000 cells | 55,879 (swcore 24,237, chip level 31,642) | synthesis; doc/specification.rst, Size |
| Partition ceiling | 16,000 cells (24,000 at synthesis) | 23,437 without buffers and ties; sign-off size passes | swcore_signoff_02 |
| Utilization, flat, over the core less the keep-out | 53% at RTL freeze, or the pad ring | 53.06% at placement in a 2.73 mm die: over, outline not frozen | `make check-utilization` |
| Keep-out 350 x 350 um, north-east | no cells, no Metal1-Metal4, no fill | fails: its blockages stop 0.08 um short of the core corner and one cell overlaps it by 0.08 um; no fill in it | `make check-keepout`, bombarral_detail_01 |
| I/O supplies, 24 outputs switching together | within budget | 355 mV against 400 mV, 16 mA cell, five IOVDD and five IOVSS | `scripts/switching_estimate.py` |
| Static IR drop | 1% partition, 2% chip | partition passes; chip not run | swcore_signoff_02 |
| DRC and LVS | clean | partition clean (density not checked); chip not run | swcore_signoff_02 |
| Coverage | 90% of lines and branches | 98.1% and 96.7% | `make signoff-coverage` |
| Mutants | 85% of 30, 70% of 20 in control | chip draw 26 of 30, 19 of 20; partition draw 73% and 55% (pending) | `make signoff-mutants`, swcore_signoff_01 |
| Sign-off | SIGNOFF PASS | partition: OPEN (its mutant draw); chip: not run whole; early sign-off PARTIAL at both levels | swcore_signoff_02, `make ci` |

## What is closed and what is open

Closed: the specification (doc/), the cell protocol and link pipeline model-checked in Murphi, the full RTL at
size, the testbench and reference model (12 runs pass), coverage and the chip's mutant draw, constraints by mode,
the floorplans of both levels, the partition through its sign-off run, and the chip through scan, clock trees,
detailed routing and a GDS with seal ring and fill.

Open: the chip's whole sign-off run with DRC, LVS and IR drop (its fill has no Activ or GatPoly, so the density
rules will fail); the partition's own mutant draw; shift-mode hold and recovery from the pads; `clk_ref` port skew
(0.621 ns against 0.6); gate-level simulation of the routed netlists, the scan shift simulation and flat timing
across both levels; the summed IR drop and grid current scripts; the keep-out and utilization checks (both fail,
above); RTL freeze and the outline. The select's crossing into the core clock stands in signoff/pending as a fault of
the sign-off command's early check, with the placement's own bound check standing in. The cell count is well over
the estimate (doc/specification.rst, section Size). A bench test of frame forwarding in test mode fails on the
design, because the clock gates are held open there, and is not run; the interface leaves forwarding in test mode
undefined.

## Building and testing

The test command is `make ci` (run by `.ci/run`): the sign-off command's lock, design and bench checks of both
levels and its mutants, the four-state check of the control outputs after reset, the partition through placement
with its floorplan check and equivalence check, early sign-off of both levels, and the chip through placement.

Other targets: `make sim` (the bench runs), `make swcore-place`, `make bombarral-place`, `make cell-count`,
`make model` (the Murphi models, outside CI), `make help` for the list.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the IHP SG13G2 kit in
`$PDK_ROOT`, and the synthesis, placement and routing, simulation and equivalence tools named in tools/README.rst,
with OpenROAD and KLayout for pictures and layout views. `build/` holds every output and is never committed.

## Layout

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL: common wrappers, swcore, port unit, chip level; file lists `rtl/*.f` |
| tb/, model/ | chip testbench and reference model |
| designs/ | design descriptions for sign-off (file lists generated by `scripts/design_files.py`) |
| constraints/ | SDC by level and mode (`func`, `shift`, `bist`) |
| flow/ | Tcl flow: common library, per-level setup, floorplan, power grid, placement |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration, locked limits and the pending list |
| formal/ | Murphi models of the cell protocol and the link pipeline |
| doc/ | specification, interface, budgets, floorplans, pad map, design review |
| runs/ | run table and records |
| scripts/ | own checks: floorplan, switching estimate, four-state check, CI steps |
