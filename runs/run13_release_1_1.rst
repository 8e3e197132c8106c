=====================================================
Run 13: release 1.1 signed off, by ECO on release 1.0
=====================================================

Run 13 is one build folder, a link to an empty cache folder, in a fresh clone that sat beside the
project's own checkout, so the sign-off command compared the lock. Every stage ran at 8 threads on
this machine, which also ran the routing stage's trials of this session at 6 threads beside it, so
the times below are this machine's with that load, not a measure for others.

- 03:30, clone at aa1e7f8: ``make final THREADS=8`` rebuilt release 1.0's database from rtl/ and
  flow/.
- 04:48, same commit: ``make build/eco/flow/21_patch.odb THREADS=8`` made the patched copy, its
  synthesis, the patch and the patch stage.
- 05:11, clone at ffa7bf2 (only the routing stage changed): ``make signoff THREADS=8
  SIGNOFF_ARGS=--record`` ran the routing, timing, fill and final stages of the ECO, the project's
  checks and the sign-off command.
- 06:28: ``make views views-1.0 eco-report THREADS=8``.

No input of a stage before the routing stage changed between the steps (their content stamps
held), so one clean build made both releases.

Release 1.0 rebuilt
===================

=====================================  ==================================
stage                                  time at 8 threads
=====================================  ==================================
synthesis                              4 min
floorplan to detailed placement        9 min
clock tree                             5 min
global route and its repair            10 min
detailed route                         42 min, 0 markers
ECO stage                              4 min
fill, final database, netlist and GDS  2 min
=====================================  ==================================

The rebuilt release 1.0 is run 11's, the signed-off one: its final DEF and netlist are byte for byte
run 11's (the cache folder of run 11's build was still on this machine), and so is the clock tree
stage's database. Global route inserted 252 hold buffers, detailed route left setup +3.0 ps at SS
and hold +2.6 ps at FF, and the ECO stage swapped 6 cells for setup and 25 for hold, to +10.1 ps and
+6.1 ps, all as in run 11. Run 12's rebuild, on another machine, differed from the clock tree stage
on; that difference did not come back here.

ECO
===

================================  ==========================================================
stage                             result
================================  ==========================================================
synthesis of the patched copy     60,273 cells (release 1.0: 60,067), 3 min
patch                             15,552 points compared, 3,320 differ in structure, 58
                                  registers differ on the patterns: the 48 count bits and 10
                                  new registers; 274 gates in the patch
extraction of release 1.0         68,074 nets, 1 min
patch stage                       274 gates and 10 registers added, 152 gates swept, 2
                                  buffers from the patch's repair; 366 nets lost their wire
                                  over a new cell; 731 nets to route; 587 s
routing                           813 nets routed (1.19% of 68,208), 0 router markers, 99
                                  check markers found and 0 left, no held wire changed, no
                                  new shape near a cut; 2,676 s
timing (release's ECO stage)      12 Vt swaps for setup and 2 for hold, no cell added, no net
                                  routed again; 258 s
fill, final database and GDS      2 min
================================  ==========================================================

The patch stage's repair, against release 1.0's extracted wires for every net it kept, took the
patch from setup +10.1 ps and hold +3.0 ps to +10.1 ps and +6.1 ps. The ten new registers hang on
the same leaves and chains as in run 12:

=================================  ======================================  ==========
register                           clock leaf                              scan chain
=================================  ======================================  ==========
u_registers.clear_pending[2:0]     clknet_1_0__leaf_cfg_clk_regs           15
u_registers.clear_sent[2:0]        clknet_1_0__leaf_cfg_clk_regs           15
u_snapshot.clear_taken[2:0]        clknet_2_0__leaf_u_snapshot.hold_clock  10
u_snapshot.captured                clknet_leaf_28_clk_regs                 8
=================================  ======================================  ==========

Routing
-------

The stage of ffa7bf2 sends both nets of a check marker to a batch of their own up to six times
(two in run 12). The rounds went so:

=======  =========  =====  ==========================  ======
batch    kind       nets   check markers against       time
                           other nets
=======  =========  =====  ==========================  ======
1        planned    186    21                          276 s
2        repair     36     9                           197 s
3        repair     14     5                           148 s
4        repair     10     0                           122 s
5        planned    546    34                          331 s
6        repair     58     13                          270 s
7        repair     24     7                           154 s
8        repair     11     4                           96 s
9        repair     8      4                           123 s
10       repair     5      2                           87 s
11       repair     4      0                           63 s
=======  =========  =====  ==========================  ======

The first attempt of batch 5 left one router marker on the held net net4177, which then joined the
batch. Of the 99 check markers, 98 were corner spacing (70 on M3, 28 on M2) and one a line-end
keep-out on M3. 81 held nets were routed again for them, and one for pin access. Peak memory was
7.3 GB in a scratch session and 2.1 GB in the stage.

Timing
------

==========  ==============  =============
corner      setup WNS (ps)  hold WNS (ps)
==========  ==============  =============
SS, before  +6.6            +12.7
SS, after   +10.6           +12.7
TT, before  +127.3          +13.4
TT, after   +127.3          +13.4
FF, before  +168.8          +5.5
FF, after   +168.8          +6.3
==========  ==============  =============

"Before" is the routed patch, "after" the timing stage's result, both on the stage's own
extraction.

Sign-off of release 1.1
=======================

The project's checks passed: four-state (44 samples), SLVT share 19.93% of 67,581 cells, the
floorplan check, the scan shift of all 16 chains and 6,984 flops in 563 cycles, and the [frozen]
table against the patch stage's reports. Then::

    SIGNOFF PASS tmu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- frozen: ports, pins, pin order, outline, placement and clock tree kept; 286 cells added, 152
  removed, 4 resized, 0 moved, 943 nets routed again (sign-off's count of nets whose wiring
  differs; the routing stage's is 813, and the difference was not broken down).
- equiv: 6,984 registers, 564 outputs and 884 macro inputs proved against the new synthesis, with
  scan_en at 0; rtl: 7,017 registers proved against the RTL.
- crossings: 62, none unlisted, the three new ones under the entry qualified by
  u_registers.clear_sent.
- routing: 0 violations, 0 opens, 0 shorts, 409,695 um of signal wire; drc: 0 judged markers on
  the deck's 55 sampled windows of 273 (32,583 markers in the 19 rules that stock blocks break are
  not judged); lvs: 0 shorts, 0 opens.
- slack: setup +10.6 ps at SS, +127.2 at TT, +168.8 at FF; hold +12.6 ps at SS, +13.7 at TT,
  +6.2 at FF; shift mode setup +375.2 ps at SS.
- clocks: port registers within 15.5 ps of the mean arrival at SS (limit 45.5), clock pin slew
  43.9 ps at TT.
- power 104.9 mW at TT on the workload; IR drop 1.71% on VDD and 1.65% on VSS.
- gatesim: all nine bench runs from four starts on the synthesized and the final netlist;
  coverage, bench and mutants passed.

The record option wrote the run's figures to runs/signoff.csv, which is committed as this run's.

Clock groups and tree
=====================

``make eco-report`` read both final databases at SS with extracted parasitics
(``run13_clock.txt``). The new flops hung on existing leaves moved no group much: the status hold
group (53 to 56 flops) from 1.9 to 2.7 ps of spread, the ungated ``cfg_clk`` group (10 to 16
flops) from 0.6 to 2.1 ps, and the ungated ``clk`` group (504 to 505 flops) from 52.9 to 52.8 ps.
No tree was rebuilt. ``clk`` reaches its registers through up to 13 levels: the mean arrival is
58.7 ps after the first level (the pin's buffers), 110.6 ps after the third, 228.0 ps after the
seventh and 303.7 ps after the ninth, where most leaf buffers sit, and 4,840 registers at the
tenth level see 307.8 ps. Levels 4, 7, 8 and 9 take the longest steps, 37.0, 30.9, 44.0 and 31.7
ps. ``cfg_clk`` takes six levels to 145.6 ps.

Weakness found in a trial, and run 14
=====================================

The same stage, tried on run 12's patched database at 6 threads, took its first batch's chain of
repairs from 33 markers to 0 in seven rounds (18, 7, 6, 4, 2, 1, 0), and then stopped in the second
planned batch: a short on M2 between a net of that batch and net5200, routed in an earlier batch,
which the first attempt did not release, since it released only held nets. With a stage that
releases such nets too (a14f45d), the same database routed clean: 837 nets (1.23%), 149 check
markers found and 0 left, 0 router markers, 3,330 s at 6 threads.

Run 14 took a copy of this run's build folder into a clone at a9ad6f7 (a14f45d and the check of the
2% stop after the routing stage) and ran ``make signoff THREADS=8``, which reran the ECO from the
routing stage on. The routing stage's figures were this run's (813 nets, 99 check markers found, 0
left) in 2,195 s, the 2% check passed (813 of 68,074 nets, 1.19%), the final DEF and netlist were
byte for byte this run's, and the sign-off command gave::

    SIGNOFF PASS tmu: 30 passed; not applicable: antenna, rebuilt, levels, faults

with its record check comparing this run's figures in runs/signoff.csv and passing.

Correction to run 12's record
=============================

Run 12's record and the ECO notes said that a net with a check marker was routed again with a
routing blockage over the gap. No committed version of the routing stage made a blockage; both
documents are corrected. A blockage was first tried in this session and is not used (see the ECO
notes).
