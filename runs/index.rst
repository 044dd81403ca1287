Runs
====

Figures are at the slow corner with 5% derates and the specification's uncertainty, ideal clocks and estimated
wires unless the record says otherwise. A dash means the run did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `swcore_place_01 <swcore_place_01.rst>`_
     - swcore
     - global placement, stopped
     - -
     - -
     - -
     - -
     - -
     - 1.18 mm square, 117% utilization
   * - `swcore_place_02 <swcore_place_02.rst>`_
     - swcore
     - detailed placement
     - -0.050
     - -0.077
     - -
     - -
     - -
     - 1.421 mm square, rows 58.6% full
   * - `swcore_cts_01 <swcore_cts_01.rst>`_
     - swcore
     - global route
     - +0.236
     - 0.000
     - +0.038
     - 5,879
     - -
     - 1.421 mm square, rows about 62% full
   * - `swcore_route_01 <swcore_route_01.rst>`_
     - swcore
     - detailed route, fill, GDS
     - +0.629
     - 0.000
     - +0.085
     - 13 (1,251 at the earlier cuts)
     - 0 router markers
     - 1.421 mm square, rows about 62% full
   * - `swcore_signoff_01 <swcore_signoff_01.rst>`_
     - swcore
     - sign-off, failed (electrical, equiv, rtl, mutants, record)
     - +0.411
     - 0.000
     - +0.065
     - -
     - 0 markers, LVS clean
     - 1.421 mm square, cells 710,470 um2
   * - `swcore_signoff_02 <swcore_signoff_02.rst>`_
     - swcore
     - sign-off, OPEN (its mutant draw)
     - +0.405
     - 0.000
     - +0.064
     - -
     - 0 markers, DRC and LVS clean
     - 1.421 mm square, 76% utilization
   * - `bombarral_place_01 <bombarral_place_01.rst>`_
     - bombarral
     - detailed placement
     - -5.288
     - -468.2
     - -
     - -
     - -
     - 2.56 mm die, stand-in partition
   * - `bombarral_place_02 <bombarral_place_02.rst>`_
     - bombarral
     - detailed placement
     - -0.046
     - -0.51
     - -
     - -
     - -
     - 2.80 mm die, stand-in partition
   * - `bombarral_place_03 <bombarral_place_03.rst>`_
     - bombarral
     - detailed placement
     - +0.377
     - 0.000
     - -
     - -
     - -
     - 2.73 mm die, 48% flat
   * - `bombarral_cts_01 <bombarral_cts_01.rst>`_
     - bombarral
     - global route
     - +0.417
     - 0.000
     - +0.069
     - 53
     - -
     - 2.73 mm die, scan, three trees
   * - `bombarral_route_01 <bombarral_route_01.rst>`_
     - bombarral
     - global route
     - +0.327
     - 0.000
     - +0.006
     - 105
     - -
     - 2.73 mm die, budgets from the pads, antennas repaired
   * - `bombarral_detail_01 <bombarral_detail_01.rst>`_
     - bombarral
     - detailed route, fill, GDS
     - met (sign-off, func)
     - 0.000
     - met (sign-off, func)
     - 55
     - 0 router markers
     - 2.73 mm die, 71% of the core, routed partition views
   * - `bench_01 <bench_01.rst>`_
     - bombarral
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - 12 of 12 runs after fixes
   * - `bench_02 <bench_02.rst>`_
     - swcore
     - RTL bench, mutant draw
     - -
     - -
     - -
     - -
     - -
     - 26 of 30 and 14 of 20 partition mutants
   * - `bombarral_freeze_01 <bombarral_freeze_01.rst>`_
     - bombarral
     - detailed route, last ECO, sign-off timing
     - +0.325 (sign-off, all modes)
     - 0.000
     - +0.004 (sign-off, all modes)
     - 52
     - 0 router markers
     - 2.88 mm die, 52.97% flat
   * - `swcore_signoff_03 <swcore_signoff_03.rst>`_
     - swcore
     - sign-off, PASS
     - +0.405
     - 0.000
     - +0.064
     - -
     - 0 markers, DRC and LVS clean
     - 1.421 mm square, 76% utilization
   * - `bombarral_signoff_01 <bombarral_signoff_01.rst>`_
     - bombarral
     - sign-off, stopped after IR (equiv, rtl, routing, macros)
     - +0.325
     - 0.000
     - +0.004
     - -
     - not reached
     - 2.88 mm die, 52.97% flat
   * - `bombarral_signoff_02 <bombarral_signoff_02.rst>`_
     - bombarral
     - sign-off, OPEN (the crossing check's fault)
     - +0.325
     - 0.000
     - +0.004
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.97% flat
   * - `bench_03 <bench_03.rst>`_
     - bombarral
     - RTL bench, BIST fault run, mutant draw
     - -
     - -
     - -
     - -
     - -
     - select timing checked in every run; BIST fails on each planted cell; 26 of 30 and 14 of 20 partition mutants
   * - `swcore_signoff_04 <release_01.rst>`_
     - swcore
     - clean rebuild 1, whole sign-off, PASS
     - +0.412
     - 0.000
     - +0.097
     - -
     - 0 markers, DRC and LVS clean
     - 1.421 mm square, 76% utilization
   * - `bombarral_signoff_03 <release_01.rst>`_
     - bombarral
     - clean rebuild 1, whole sign-off, PASS; own utilization check failed (53.13%)
     - +0.263
     - 0.000
     - +0.089
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 53.13% flat
   * - `swcore_release_01 <release_01.rst>`_
     - swcore
     - release run on clean rebuild 1, PASS
     - +0.412
     - 0.000
     - +0.097
     - -
     - 0 markers, main rules
     - 1.421 mm square, 76% utilization
   * - `swcore_signoff_05 <release_02.rst>`_
     - swcore
     - clean rebuild 2, whole sign-off, PASS
     - +0.412
     - 0.000
     - +0.097
     - -
     - 0 markers, DRC and LVS clean
     - 1.421 mm square, 76% utilization
   * - `bombarral_signoff_04 <release_02.rst>`_
     - bombarral
     - clean rebuild 2, whole sign-off, PASS; flat hold 0.0046 ns at a partition input
     - +0.311
     - 0.000
     - +0.052
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.71% flat
   * - `swcore_signoff_06 <release_03.rst>`_
     - swcore
     - clean rebuild 3 (release 1.0), whole sign-off, PASS
     - +0.412
     - 0.000
     - +0.097
     - -
     - 0 markers, DRC and LVS clean
     - 1.421 mm square, 76% utilization
   * - `bombarral_signoff_05 <release_03.rst>`_
     - bombarral
     - clean rebuild 3 (release 1.0), whole sign-off, PASS; every own check passes
     - +0.258
     - 0.000
     - +0.081
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.75% flat
   * - `bombarral_release_01 <release_03.rst>`_
     - bombarral
     - release run on clean rebuild 3
     - +0.258
     - 0.000
     - +0.081
     - -
     - 0 markers, main rules and density
     - 2.88 mm die, 52.75% flat
   * - `swcore_release_02 <release_03.rst>`_
     - swcore
     - release run on clean rebuild 3
     - +0.412
     - 0.000
     - +0.097
     - -
     - 0 markers, main rules
     - 1.421 mm square, 76% utilization
   * - `swcore_signoff_07 <release_04.rst>`_
     - swcore
     - first clean run of release 1.1 (commit fdf381c), whole sign-off, PASS
     - +0.412
     - 0.000
     - +0.097
     - -
     - 0 markers, DRC and LVS clean
     - 1.421 mm square, 76% utilization
   * - `bombarral_signoff_06 <release_04.rst>`_
     - bombarral
     - first clean run of release 1.1, whole sign-off, PASS; utilization check fails at 53.05%
     - +0.626
     - 0.000
     - +0.060
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 53.05% flat
   * - `swcore_signoff_08 <release_04.rst>`_
     - swcore
     - clean run of release 1.1 (commit d909d52), whole sign-off, PASS
     - +0.412
     - 0.000
     - +0.097
     - -
     - 0 markers, DRC and LVS clean
     - 1.421 mm square, 76% utilization
   * - `bombarral_signoff_07 <release_04.rst>`_
     - bombarral
     - clean run of release 1.1, whole sign-off, PASS; every own check passes
     - +0.364
     - 0.000
     - +0.060
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.84% flat
   * - `bombarral_release_02 <release_04.rst>`_
     - bombarral
     - release run on the build of release 1.1, PASS, nothing open
     - +0.364
     - 0.000
     - +0.060
     - -
     - 0 markers, main rules and density
     - 2.88 mm die, 52.84% flat
   * - `swcore_release_03 <release_04.rst>`_
     - swcore
     - release run on the build of release 1.1, PASS, nothing open
     - +0.412
     - 0.000
     - +0.097
     - -
     - 0 markers, main rules
     - 1.421 mm square, 76% utilization
   * - `swcore_eco1_signoff_01 <release_05.rst>`_
     - swcore
     - clean run of release 1.2, ECO 1 in metal, whole sign-off, PASS; 0 cells changed, 2 nets rerouted
     - +0.412
     - 0.000
     - +0.097
     - -
     - 0 markers, DRC with density and LVS clean
     - 1.421 mm square, 76% utilization
   * - `bombarral_eco1_signoff_01 <release_05.rst>`_
     - bombarral
     - clean run of release 1.2, ECO 1 in metal, whole sign-off, PASS; 0 cells changed, 46 nets rerouted; every own check passes
     - +0.364
     - 0.000
     - +0.060
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.84% flat
   * - `swcore_eco1_release_01 <release_05.rst>`_
     - swcore
     - release run on the build of release 1.2, PASS, nothing open
     - +0.412
     - 0.000
     - +0.097
     - -
     - 0 markers, main rules
     - 1.421 mm square, 76% utilization
   * - `bombarral_eco1_release_01 <release_05.rst>`_
     - bombarral
     - release run on the build of release 1.2, PASS, nothing open
     - +0.364
     - 0.000
     - +0.060
     - -
     - 0 markers, main rules
     - 2.88 mm die, 52.84% flat
   * - `swcore_125_trial_01 <release_06.rst>`_
     - swcore
     - 125 MHz grade, trial: synthesis at 8.0 ns, placement, clock tree and global route
     - +0.143
     - 0.000
     - +0.075
     - 34 edges, one track each
     - -
     - 23,366 logic cells at synthesis; 45.99% flat placed
   * - `bombarral_125_trial_01 <release_06.rst>`_
     - bombarral
     - 125 MHz grade, trial: synthesis at 8.0 ns and placement on views of the placed partition
     - +0.633
     - 0.000
     - -
     - -
     - -
     - 30,874 logic cells at synthesis
   * - `swcore_125_signoff_01 <release_07.rst>`_
     - swcore
     - 125 MHz grade, first layout, whole sign-off with record, PASS
     - +0.067
     - 0.000
     - +0.095
     - -
     - 0 markers, DRC with density and LVS clean
     - 1.421 mm square
   * - `bombarral_125_signoff_01 <release_07.rst>`_
     - bombarral
     - 125 MHz grade, first layout, whole sign-off with record, PASS; fill coupling fails on two partition endpoints
     - +0.285
     - 0.000
     - +0.053
     - 31 edges at global route
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.53% flat
   * - `swcore_125_signoff_02 <release_08.rst>`_
     - swcore
     - 125 MHz grade, build of dba6b41, setup round aimed 0.25 ns ahead, whole sign-off with record, PASS
     - +0.176
     - 0.000
     - +0.095
     - -
     - 0 markers, DRC with density and LVS clean
     - 1.421 mm square
   * - `bombarral_125_signoff_02 <release_08.rst>`_
     - bombarral
     - 125 MHz grade, build of dba6b41, whole sign-off with record, PASS; fill coupling passes
     - +0.083
     - 0.000
     - +0.050
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.57% flat
   * - `swcore_signoff_09 <release_09.rst>`_
     - swcore
     - release 1.3, build of 87883d8 before the bench fold, whole sign-off with record, FAIL: design check, 14 bench runs (at most 12); every other check passed
     - +0.572
     - 0.000
     - +0.085
     - -
     - 0 markers, LVS clean
     - 1.421 mm square
   * - `swcore_signoff_10 <release_09.rst>`_
     - swcore
     - release 1.3, build of 87883d8, whole sign-off with record, PASS
     - +0.572
     - 0.000
     - +0.085
     - 205 tracks over the cut, 0 router markers
     - 0 markers, LVS clean
     - 1.421 mm square
   * - `bombarral_signoff_08 <release_09.rst>`_
     - bombarral
     - release 1.3, build of 87883d8, whole sign-off with record, PASS; every own check passes
     - +0.607
     - 0.000
     - +0.061
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.69% flat
   * - `swcore_release_04 <release_09.rst>`_
     - swcore
     - release 1.3, build of 87883d8, release run (--release), PASS, nothing open
     - +0.572
     - 0.000
     - +0.085
     - -
     - 0 markers, LVS clean
     - 1.421 mm square
   * - `bombarral_release_03 <release_09.rst>`_
     - bombarral
     - release 1.3, build of 87883d8, release run (--release), PASS, nothing open
     - +0.607
     - 0.000
     - +0.061
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.69% flat
   * - `swcore_125_signoff_03 <release_09.rst>`_
     - swcore_125
     - 125 MHz grade on the repaired RTL, build of 87883d8, whole sign-off with record, PASS
     - +0.310
     - 0.000
     - +0.076
     - 147 tracks over the cut, 0 router markers
     - 0 markers, LVS clean
     - 1.421 mm square
   * - `swcore_125_release_01 <release_09.rst>`_
     - swcore_125
     - 125 MHz grade on the repaired RTL, build of 87883d8, release run (--release), PASS, nothing open
     - +0.310
     - 0.000
     - +0.076
     - -
     - 0 markers, LVS clean
     - 1.421 mm square
   * - `bombarral_125_signoff_03 <release_10.rst>`_
     - bombarral_125
     - 125 MHz grade on the repaired RTL, build of 87883d8, whole sign-off with record, PASS; the grade's fill check then failed (-0.115 ns)
     - +0.231
     - 0.000
     - +0.071
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.79% flat
   * - `bombarral_125_signoff_04 <release_10.rst>`_
     - bombarral_125
     - 125 MHz grade on the repaired RTL, chip's last ECO made again at 85b8040 (setup round 0.4 ns ahead), whole sign-off with record, PASS; fill coupling passes
     - +0.530
     - 0.000
     - +0.064
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.86% flat
   * - `bombarral_125_release_01 <release_10.rst>`_
     - bombarral_125
     - 125 MHz grade on the repaired RTL, layout of bombarral_125_signoff_04, release run (--release), PASS, nothing open
     - +0.530
     - 0.000
     - +0.064
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.86% flat
   * - `swcore_signoff_11 <release_10.rst>`_
     - swcore
     - release 1.3, fresh clone of 85b8040, make signoff-release, FAIL: design check, build/src missing (the whole-run targets did not depend on it)
     - -
     - -
     - -
     - -
     - -
     - 1.421 mm square
   * - `swcore_signoff_12 <release_10.rst>`_
     - swcore
     - release 1.3, fresh clone brought to 8004892, make signoff-release, whole sign-off, record compared, PASS
     - +0.572
     - 0.000
     - +0.085
     - -
     - 0 markers, LVS clean
     - 1.421 mm square
   * - `bombarral_signoff_09 <release_10.rst>`_
     - bombarral
     - release 1.3, fresh clone brought to 8004892, make signoff-release, whole sign-off, record compared, PASS
     - +0.607
     - 0.000
     - +0.061
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.69% flat
   * - `swcore_signoff_13 <release_11.rst>`_
     - swcore
     - release 1.3, fresh clone of 2845586, make signoff as one command, whole sign-off with record, PASS
     - +0.572
     - 0.000
     - +0.085
     - -
     - 0 markers, LVS clean
     - 1.421 mm square
   * - `bombarral_signoff_10 <release_11.rst>`_
     - bombarral
     - release 1.3, fresh clone of 2845586, make signoff as one command, whole sign-off with record, PASS
     - +0.607
     - 0.000
     - +0.061
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.69% flat
   * - `swcore_125_signoff_04 <release_11.rst>`_
     - swcore_125
     - 125 MHz grade, fresh clone of 2845586, make signoff as one command, whole sign-off with record, PASS
     - +0.310
     - 0.000
     - +0.076
     - -
     - 0 markers, LVS clean
     - 1.421 mm square
   * - `bombarral_125_signoff_05 <release_11.rst>`_
     - bombarral_125
     - 125 MHz grade, fresh clone of 2845586, make signoff as one command, whole sign-off with record, PASS
     - +0.530
     - 0.000
     - +0.064
     - -
     - 0 markers, DRC with density and LVS clean
     - 2.88 mm die, 52.86% flat
