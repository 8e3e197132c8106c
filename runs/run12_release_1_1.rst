=========================================
Run 12: release 1.1 by ECO on release 1.0
=========================================

Run 12 is one build folder, a link to an empty cache folder, in a clone that sat beside the
project's own checkout, so the sign-off command compared the lock. At 19:06 the clone was at
1dfae02 and ``make final THREADS=8`` rebuilt release 1.0's database from rtl/ and flow/. The
clone was then brought to the ECO commits as they were written, and ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` first ran on 01d16a8. No input of a release 1.0 stage changed in that
time (the stages' content stamps held), so every ECO stage started from the same release 1.0
database.

Release 1.0 rebuilt
===================

=====================================  ==================================
stage                                  time at 8 threads
=====================================  ==================================
synthesis                              3 min
floorplan to detailed placement        9 min
clock tree                             8 min
global route and its repair            12 min
detailed route                         49 min, 0 markers
ECO stage                              6 min (341 s)
fill, final database, netlist and GDS  3 min
=====================================  ==================================

Every database up to detailed placement is byte for byte run 11's, and the clock tree's summary
equals run 11's (3,442 hold buffers, worst group 18.5 ps). The tree's database is not byte for
byte the same, and global route then repaired hold with 250 buffers against run 11's 252. After
detailed routing, setup was +4.2 ps at SS and hold +2.3 ps at FF (run 11: +3.0 and +2.6), and
the ECO stage swapped 13 cells for setup and 31 for hold (run 11: 6 and 25), to +13.2 ps and
+6.1 ps. The cause of the difference in the tree stage was not found. Earlier runs 8, 9 and 11
were identical through routing on one machine, and this session ran on another. The release 1.1
[frozen] table therefore starts from this run's release 1.0 database, not run 11's.

ECO
===

The table is the first sign-off's ECO.

================================  ==========================================================
stage                             result
================================  ==========================================================
synthesis of the patched copy     60,273 cells (release 1.0: 60,067), 3 min
patch                             15,552 points compared, 3,320 differ in structure, 58
                                  registers differ on the patterns: the 48 count bits and 10
                                  new registers; 274 gates in the patch
extraction of release 1.0         68,072 nets, 1 min
patch stage                       274 gates and 10 registers added, 152 gates swept, 2
                                  buffers and 1 Vt swap from the patch's repair, 421 nets
                                  to route, 9 min 29 s
routing                           432 nets routed, 0 markers, 13 min 14 s
timing (release's ECO stage)      12 Vt swaps, no cell added, no net routed again, 3 min 15 s
fill, final database and GDS      1 min
================================  ==========================================================

The patch stage's repair, against release 1.0's extracted wires for every net it kept, took the
patch from setup +11.0 ps and hold +2.6 ps to +11.0 ps and +6.1 ps. The ten new registers hang
on these leaves and chains:

=================================  ======================================  =====================
register                           clock leaf                              scan chain, length
=================================  ======================================  =====================
u_registers.clear_pending[2:0]     clknet_1_0__leaf_cfg_clk_regs           15, 79 to 85
u_registers.clear_sent[2:0]        clknet_1_0__leaf_cfg_clk_regs           15
u_snapshot.clear_taken[2:0]        clknet_2_0__leaf_u_snapshot.hold_clock  10, 460 to 463
u_snapshot.captured                clknet_leaf_28_clk_regs                 8, 460 to 461
=================================  ======================================  =====================

Routing
-------

The first trial of the routing stage let the router run to its end with every held net fixed. It
stopped at 11 shorts on M2, each between a held net and a net of the patch at a pin of a new cell,
and the router could not clear them because the held shape could not move. The stage now reads
the markers after a short first attempt, lets each held net that a marker names join the batch,
and routes the batch again. In the second trial that took the markers to 0, but one new shape lay
within a micron of the edge of the area that the scratch session kept, and the stage stopped on
it. The kept area was widened from 2 to 3 um around the guides, and the first attempt cut from 20
router iterations to 10. In the third trial, the one that the first sign-off judged, the first
attempt left 12 markers and released 11 held nets (nine signal nets and the clock leaves
clknet_leaf_26_clk_regs and clknet_2_0__leaf_u_registers.shadow_clock). The second attempt routed
all 432 nets with 0 markers, no new shape near the edge, no held wire changed and every copied
wire equal to the scratch route.

Timing
------

==========  ==============  =============
corner      setup WNS (ps)  hold WNS (ps)
==========  ==============  =============
SS, before  +9.6            +14.2
SS, after   +12.1           +14.2
TT, before  +126.2          +14.7
TT, after   +126.2          +14.7
FF, before  +167.0          +6.0
FF, after   +167.0          +6.0
==========  ==============  =============

"Before" is the routed patch, "after" the timing stage's result. The stage swapped 12 cells one
Vt step faster for setup. Hold at FF was within its 6 ps margin, so nothing was swapped or added
for hold.

First sign-off of release 1.1
=============================

``make signoff`` on 01d16a8 ran the project's checks, all of which passed (four-state, SLVT share
19.93% of 67,579 cells, floorplan, scan shift of all 16 chains and 6,984 flops, and the [frozen]
table against the patch stage's reports), and then the sign-off command::

    SIGNOFF FAIL tmu (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed with 286 cells added, 152 removed, 12 resized, 0 moved and 584 nets routed
again. ``equiv`` proved all 6,984 registers, 564 outputs and 884 macro inputs against the new
synthesis, and ``crossings`` found the three new crossings under their qualified entry. Slack was
+12.1 ps setup at SS and +6.0 ps hold at FF. The failures were all near the patch:

- lvs: ``10 shorts: _004949_ to _013180_ to _017297_ to the inside of
  u_registers.clear_pending[1]$_SDFF_PP0_, ...``. The new flops stand where fill stood, and kept
  wires crossed their M2. The router holds kept wires fixed and never checks them against a cell.
- drc: ``rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (146.44,
  55.18)`` and two on M3. The router's checker skips corner spacing to special wires, so the scratch
  session never saw it.
- routing: 54 router markers in sign-off's own check, corner spacing on M2 and M3, shorts on M2
  and V2, and end-of-line keep-out at the new flop u_snapshot.clear_taken[0].

The record option wrote this failed run's figures to the clone's runs/signoff.csv, which was not
committed.

Fixes and the repeat
====================

- The patch stage removes the wire of every net with an M1 or M2 shape, or a via landing on either,
  over a new cell, so that the router routes it with the patch (396beaa): 349 such nets, 717 nets
  to route in all.
- The routing stage checks each batch again in a fresh session in which every net is regular, and
  routes both nets of each marker against another net again, in a batch of their own (2dfd10f).
  This record first said that a routing blockage was put over the gap; no committed version of the
  stage made one (corrected in run 13's record).
  A net name with brackets crashed the first repeat, and names are now matched to the database's
  escaped form (6971aca).

In the repeat the first batch of 186 nets routed with 0 router markers, and the check found 32
markers against other nets, mostly corner spacing on M2 and M3. The nets involved were routed
again in batches of 57, 24, 4 and 2 nets, which left 16, 12, 4 and 1 check markers. The second
planned batch, 532 nets, then routed with 0 router markers after one held net was released, and
its check found 32 markers, which batches of 59 and 24 nets took to 16 and 6. A net whose marker
comes back after it was routed again twice is not tried again, and the stage stopped as it
should::

    nets_routed 801, nets_added_for_spacing 83, drc_markers 0, check_markers_found 119,
    check_markers_left 28, held_nets_changed 0, nets_unrouted 0, runtime_seconds 2399
    Error: eco_route.tcl, 619 28 check markers remain, see build/eco/reports/eco_route_drc.rpt

Of the 119 markers found, 118 were corner spacing (74 on M3, 44 on M2) and one an end-of-line
keep-out on M2. 801 nets is 1.18% of the block's. Release 1.1 was not judged again.

Each new route clears the marker it was made for and meets a held wire elsewhere, since the
router still cannot see corner spacing to a held shape. The next attempt should let the router see the held wires as regular wires of
other nets in the area it routes (for example by making the held nets within a few microns of the
batch regular and routing them with it, so that the router's own checker judges them), rather
than checking after the route. (Run 13's record gives what was tried next: held nets kept regular
were rejected, and sending a net up to six times converged.)

Clock groups and tree
=====================

``make eco-report`` read both databases at SS with extracted parasitics (``run12_clock.txt``). The
release 1.1 figures are those of the first sign-off's database. The new flops hung on existing
leaves moved no group much: the status hold group (53 to 56 flops) from 2.0 to 2.9 ps of spread,
the ungated ``cfg_clk`` group (10 to 16 flops) from 0.7 to 2.1 ps, and the ungated ``clk`` group
(504 to 505 flops) stayed at 53.9 ps. ``clk`` reaches its registers through up to 12 tree
levels. The mean arrival is 58.7 ps after the first level (the pin's buffers), 110.4 ps after the
third, 227.8 ps after the seventh and 303.3 ps after the ninth, where most leaf buffers sit, and
the registers see 307.5 ps on average. Levels 4, 7 and 8 take the longest steps, 36.9, 30.8 and
43.9 ps. ``cfg_clk`` takes six levels to 145 ps.

Mishap
======

``make eco-report THREADS=4``, started beside the sign-off, changed the routing stage's stamp
(which holds the thread count) and began release 1.0's detailed route again. It was stopped
within a minute, before it wrote a database, and the stamp was put back with its content and an
older date. It overwrote the 1.0 routing log of this run, whose figures above were read from the
stage's summary. The report was then run at 8 threads.
