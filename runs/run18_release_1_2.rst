===========================================================
Run 18: release 1.2's flow from a clean clone, IR and power
===========================================================

Run 18 is release 1.2's flow at f942a3f on a fresh clone with an empty build folder:
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, on this machine, from 13:45 to 15:34. It built
the block to GDS and ran every check, and the sign-off failed on two: the drop under two clock
taps and the power goal. The record in ``runs/signoff.csv`` was not renewed, since a failing run
writes none. Figures are at SS unless named; clock figures are on the extracted final database.

Flow
----

==============================================  ===========================================
stage                                           result
==============================================  ===========================================
clock tree                                      73 gate clones of 18 gates, 10 heads, 450
                                                leaves; mean 229.2 ps on the placement
                                                estimate, worst group +21.1 ps; 984 hold cells
global route                                    no overflow; 121 gcells at 100%, 2,094 at 90%
                                                or more; 65 hold cells; setup -6.8 ps after repair
detailed route                                  35 minutes, 0 markers after 5 iterations,
                                                396,627 um of wire, peak 22.6 GB
ECO stage                                       2 Vt swaps for setup and 2 for hold, no cell added
                                                and no net routed again: setup +4.7 to +21.0 ps at
                                                SS, hold +5.7 to +7.0 ps at FF (4 minutes)
==============================================  ===========================================

Targets
-------

From ``make report-targets`` (``build/reports/targets/targets.txt``) on the final database:

==============================  ======  =========  ====================================
target                          limit   run 18     note
==============================  ======  =========  ====================================
mean clk arrival (SS)           200     210.2 ps   TT 167.0, FF 144.1 ps
clk levels from the pin         9       7          root, half, tap, gate or head, leaf,
                                                   and up to two balance buffers
worst clk group from the mean   15      25.0 ps    tile bank 4's data gate; 112 groups
hold cells                      1,850   1,049      984 after the tree, 65 at global route,
                                                   0 in the ECO stage
full gcells at global route     100     121        30 over accumulator bank 0
gcells above 90%                1,300   2,094      1,950 of them over the banks
==============================  ======  =========  ====================================

Each level's mean arrival from the pin: 40.1, 84.7, 125.1, 168.4 and 204.1 ps for levels 1 to 5
(root, half buffer, tap, gate or head, leaf), and the registers at 211.7 ps behind a leaf and
207.6 ps behind one more balance buffer. The accumulator loop launched at 221.5 ps and captured
at 190.7 ps (skew 30.8 ps, slack +21.7 ps). Hold cells by class in the final database: port
inputs 535, load port input rows 0, bank inputs 163, operand group 4, scan links 65, other 282.

The groups furthest late are those whose registers spread widely: tile bank 4's data gate
(+25.0 ps), accumulator assembly 2's second clone (+22.2) and operand column 0's second clone
(+21.5) each have a leaf whose 14 to 16 registers spread over 50 to 71 um (half perimeter),
where half of all leaves spread over 13 um or less. These gates serve registers that
``merge_small`` folded in from a neighbouring region.

Sign-off
--------

``SIGNOFF FAIL tmu (not signed off): 26 passed; failed: ir, goals``. Every other check passed,
equivalence, LVS, DRC, routing, slack, clocks and electrical among them: setup +21.0 ps at SS and
hold +7.0 ps at FF in both modes, port register skew 26.1 ps at SS (limit 45.5), clock pin slew
36.8 ps at TT (limit 60), 57,370 cells without buffers and ties.

- ``ir``: 14.4 mV (2.06%) on VDD under ``clktrunk_tap_2_0`` at (129.1, 33.8) um and 16.1 mV
  (2.30%) on VSS under ``clktrunk_tap_1_0`` at (74.2, 32.4) um, against 14 mV. Only 47 VDD and 65
  VSS nodes of 478,110 are above 12 mV, all beside the two taps. The taps stand between the tile
  banks at y 32 to 34 um, where the grid had taken out the M6 pair at 34.7 um across the whole
  bank band, so their current ran about 5 um along M5 to the nearest M6 pair.
- ``goals``: 102.47 mW at TT against the goal of 102 mW (release 1.1: 104.9). Banks 68.97 mW,
  clock network 5.09 mW (release 1.1: 7.01), flops 8.88, other cells 19.53, leakage 1.47.

Fixes taken into run 20: the M6 pairs are taken out only over the tile banks and their halo, and
stay between them (b07bc1f), and the ECO stage swaps cells with setup slack to spare one Vt
step slower for power. Run 19 (9f4f0fd) had started before these were known and carries the
grid's other fix, the accumulator banks' M7 straps centred on gcell boundaries.

A trial on run 18's placement split every leaf whose registers spread over more than 24 um, down
to parts of four: the tree had 575 leaves, its mean on the placement estimate rose from 229.9
to 233.6 ps and its worst group from +21.1 to +39.4 ps (tile bank 4's data gate from 249.3 to
264.8 ps), since the gate then drove more leaves over the same distance. It was not taken.
