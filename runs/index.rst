====
Runs
====

Each row is one run of the flow from synthesis onwards, at SS (0.63 V, 100 C) with scan flops, clock
gates, 5% OCV and the locked uncertainty in. Slack is read in the func mode with ideal clocks up to
detailed placement and propagated clocks after the tree. Figures that rest on the SRAMs' typical-only
views are estimates. A dash means the run did not reach that step.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - cell area (um2)
   * - 1
     - 2c4ba8e, flow before 5f58423
     - detailed placement
     - -0.2 (-109.9 before repair)
     - -0.2
     - `-`
     - 0
     - `-`
     - 8,633
   * - 2
     - 3762553, 5f58423
     - detailed placement
     - -31.9
     - -58.9
     - `-`
     - 0
     - `-`
     - 8,694
   * - 3
     - 10317a0, a0d7f60
     - final database and GDS (placement: WNS +0.3)
     - +11.3
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 9,298
   * - 4
     - 10317a0, scan chains by clock-gate group
     - global route (detailed route stopped)
     - -30.5
     - -362.9
     - +10.0 (FF)
     - 0
     - `-`
     - as run 3
   * - 5
     - 10317a0, run 4 with -balance_levels
     - clock tree
     - -13.0
     - -58.8
     - +7.4 (FF)
     - `-`
     - `-`
     - as run 3
   * - 6
     - 10317a0, trials toward 975d517: group balance from run 4's placement, grids on run 3's layout
     - global route
     - -21.4
     - -214.9
     - +9.6 (FF)
     - 0
     - `-`
     - as run 3

   * - 7
     - 975d517 (RTL b74d135), clean checkout, ``make signoff``
     - final database, GDS and sign-off (placement: WNS +0.04)
     - +1.6
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 8,950

   * - 8
     - b205402, clean checkout, ``make signoff``
     - final database, GDS and sign-off
     - +3.0
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - 9,023

   * - 9
     - da569f8, clean checkout, ``make signoff``
     - final database, GDS and sign-off: SIGNOFF PASS
     - +3.0
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - 9,023

   * - 10
     - ff20d53 (trial: scan chains by clock leaf, balance step), clean checkout, ``make final``
     - global route (stopped)
     - -39.9
     - -272.5
     - +10.0 (FF)
     - 0
     - `-`
     - `-`

   * - 11
     - f1264f9 (release 1.0), clean checkout, ``make signoff`` with the ECO stage
     - final database, GDS and sign-off: SIGNOFF PASS
     - +10.1
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 9,023
   * - 12
     - release 1.0 rebuilt from 1dfae02, then release 1.1 by ECO (01d16a8 and later)
     - release 1.1 final database and sign-off: 26 passed, routing, drc and lvs failed near the
       patch; the repeat with the fixes stopped in ECO routing on 28 corner-spacing markers
     - +12.1
     - 0
     - +6.0 (FF)
     - 0
     - 3 (drc), 54 (router check)
     - 9,035
   * - 13
     - release 1.0 rebuilt from aa1e7f8 on a clean clone (equal to run 11's), then release 1.1 by
       ECO with the routing stage of ffa7bf2
     - release 1.1 final database, GDS, sign-off and views: SIGNOFF PASS
     - +10.6
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 9,035
   * - 14
     - run 13's build folder copied, ECO from the routing stage on with a9ad6f7
     - release 1.1 again: final DEF and netlist byte for byte run 13's; SIGNOFF PASS with the
       record compared
     - +10.6
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 9,035
   * - 15
     - run 14's build folder copied, sign-off only with 3fac1ae (bench change alone)
     - release 1.1 with the clear accounting trials: SIGNOFF PASS, layout run 14's
     - +10.6
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 9,035
   * - 16
     - 7b67aaf placement; trials of the tree and grid, then 597af81
     - global route (trials t1 to t10, grids g0 to g3); detailed route of 597af81 stopped at 39
       markers
     - -14.9 (597af81, global route)
     - `-`
     - `-`
     - 0
     - 39 (stopped)
     - `-`
   * - 17
     - 041cad9, restarted from the tree with 42326ab
     - global route; the restart ended with the machine
     - -7.4 (global route)
     - `-`
     - `-`
     - 0
     - `-`
     - `-`
   * - 18
     - f942a3f, clean clone
     - release 1.2 to GDS and sign-off: SIGNOFF FAIL on ir (16.1 mV under a clock tap) and
       goals (102.47 mW)
     - +21.0
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 8,893
   * - 19
     - 9f4f0fd, clean clone
     - ECO stage (stopped before sign-off); 64 full gcells at global route
     - +11.5
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - `-`
   * - 20
     - b07bc1f clean clone; from the tree with 5eb33e5, from the ECO stage with 40756f9
     - release 1.2 to GDS and sign-off: SIGNOFF FAIL on ir (15.3 mV on VSS under a clock tap)
       and electrical (3 pins over the slew limit); power 101.69 mW, goal met
     - +15.2
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 8,897
   * - 21
     - cb7eef4, clean clone
     - release 1.2 signed off: SIGNOFF PASS, 28 passed; record written; targets open: mean clk
       arrival, worst group, gcells above 90%
     - +14.8
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 8,899
   * - 22
     - aafbbf8, clean clone; ECO stage of e30ca30
     - release 1.3: first sign-off failed on the drop (14.1 mV) and slew (21 pins), setup +9.0;
       with the ECO stage of e30ca30 SIGNOFF PASS, 28 passed; record written; targets open: mean
       clk arrival, worst group, gcells above 90%
     - +10.4
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 8,914

Records:

- `run1_trial.rst`: first synthesis, the column count, and the two RTL paths it found.
- `run2_placement.rst`: placement after those fixes, and the cell-sum path.
- `run3_placement.rst`: placement with carry-save sums, the clock tree, routing and the first sign-off checks on the routed block.
- `run4_scan_groups.rst`: scan chains stitched by clock-gate group, a third fewer hold buffers.
- `run5_tree_levels.rst`: an obsolete tree option, and where the tree's skew comes from.
- `run6_balance.rst`: the clock tree read group by group, the group balance, and the denser grid.
- `run8_buffers.rst`: output buffers and the slew margin; every design check passes.
- `run7_full.rst`: the first full pass from a clean checkout to GDS and sign-off, with the verdict of each check.
- `run9_signoff.rst`: the first SIGNOFF PASS, with its worst paths in `run9_paths.txt`.
- `run10_tree_trial.rst`: scan chains restitched by clock leaf and a finer group balance, stopped at global route.
- `run11_release.rst`: the release run of release 1.0, with the ECO stage; every check in `run11_checks.rst`, the worst paths in `run11_paths.txt`, the congestion map and the layout in `run11_congestion.png` and `run11_final.png`.
- `run12_release_1_1.rst`: release 1.0 rebuilt, and release 1.1 made from it by the ECO stages; the first sign-off of release 1.1 and the routing fixes that followed it.
- `run13_release_1_1.rst`: the release run of release 1.1 from a clean clone: release 1.0 rebuilt, the ECO, SIGNOFF PASS and the views; the clock groups in `run13_clock.txt`, the layout in `run13_final.png`; run 14's repeat of its ECO with the later routing stage.
- `run15_bench.rst`: release 1.1 signed off again after the bench's clear accounting trials, and the count clear's hand-made mutants against the previous and the new bench.
- `run16_tree_grid_trials.rst`: release 1.2's clock tree and grid trials on one placement, release 1.1 rebuilt from its commit through synthesis, and the first release-flow attempt that stopped in detailed routing.
- `run17_release_1_2_first.rst`: the first release run of release 1.2, ended by the machine after global route.
- `run18_release_1_2.rst`: release 1.2 from a clean clone to sign-off: every check but the drop under two clock taps and the power goal, the release targets, and a leaf-splitting trial.
- `run19_grid_trial.rst`: the accumulator banks' M7 straps on gcell boundaries, through the ECO stage.
- `run20_release_1_2.rst`: the release run of release 1.2, with the target report, every sign-off figure and the two failures fixed in cb7eef4; the layout in `run20_final.png`.
- `run21_release_1_2.rst`: release 1.2 signed off from a clean clone, with the target report, every sign-off figure and the drop by region; the layout in `run21_final.png`.
- `run22_release_1_3.rst`: release 1.3, the mended store port, copy loop and register port laid out: the first sign-off's drop and slew failures, the ECO stage trials and SIGNOFF PASS; the layout in `run22_final.png`.
- `run23_release_1_4.rst`: release 1.4, the store latency mend laid out from a clean clone: the failing and passing bench cases, the flow, SIGNOFF PASS with every figure and the release targets; the layout in `run23_final.png`.
