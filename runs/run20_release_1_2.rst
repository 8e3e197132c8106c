========================================
Run 20: the release run of release 1.2
========================================

Run 20 is release 1.2's release run on a fresh clone with an empty build folder, at 8 threads on
this machine, by ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It started at b07bc1f (the
grid's M6 pairs kept between the tile banks) at 15:36. Once run 18's sign-off had shown the power
0.47 mW over the goal, it was stopped during its first global route and started again at 5eb33e5
(LVT clock leaves, flops swapped to R for power in the ECO stage), which reran the tree stage and
everything after it on the same placement; and once its ECO stage had undone the flop batch at a
margin of 6 ps, it was stopped during fill and started again at 40756f9, which reran the ECO
stage and everything after it. The stages before the tree and the tree to detailed route are
therefore those of 40756f9's sources, which changed nothing before the ECO stage after 5eb33e5.

Flow
----

==============================================  ===========================================
stage                                           result
==============================================  ===========================================
placement                                       the same global placement as run 19 (832
                                                iterations, 310,111 um)
clock tree                                      73 gate clones of 18 gates, 10 heads, 449 LVT
                                                leaves; mean 235.2 ps on the placement
                                                estimate, worst group +22.0 ps; 955 hold cells
global route                                    no overflow; 73 gcells at 100%, 2,273 above 90%;
                                                129 hold cells; setup -9.6 ps after repair
detailed route                                  32 minutes, 0 markers after 5 iterations,
                                                397,100 um of wire, peak 22.8 GB
ECO stage                                       2 Vt swaps for setup and 3 for hold; 5,797 flops
                                                from L to R for power (setup +17.0 to +15.2 ps,
                                                hold +6.4 to +8.0 ps at FF); no cell added and no
                                                net routed again (6 minutes)
==============================================  ===========================================

Targets
-------

From ``make report-targets`` (``build/reports/targets/targets.txt``):

==============================  ======  =========  =========  ====================================
target                          limit   run 20     run 18     note
==============================  ======  =========  =========  ====================================
mean clk arrival (SS)           200     214.6 ps   210.2 ps   open (tb/pending)
clk levels from the pin         9       7          7
worst clk group from the mean   15      29.0 ps    25.0 ps    open; tile bank 4's data gate
hold cells                      1,850   1,084      1,049      955 after the tree, 129 at global
                                                              route, 0 in the ECO stage
full gcells at global route     100     73         121
gcells above 90%                1,300   2,273      2,094      open (tb/pending)
==============================  ======  =========  =========  ====================================

Each level's mean arrival from the pin: 40.1, 84.6, 124.2, 168.8 and 208.2 ps for levels 1 to 5;
the registers behind a leaf at 216.4 ps and behind one more balance buffer at 211.1 ps. The LVT
leaves made the leaf step 39.4 ps against run 18's 35.6 ps. The accumulator loop launched at
231.2 ps and captured at 197.4 ps (skew 33.8 ps, slack +24.0 ps). Hold cells by class in the
final database: port inputs 533, load port input rows 0, bank inputs 185, operand group 2, scan
links 64, other 300.

Against design review R10's budget of about 880 delay cells on the bank inputs, the bank input
class holds 185. The port input class (533), which R10 does not budget, is the ports' minimum
input delay of 0 at the mean clock arrival, R10's own reading of run 9 (1,284 there); the load
port's input gates on their own taps took the load input rows from release 1.1's 520 to 0. The
scan links hold 64 (release 1.1: 422), with the chains restitched by clock leaf after the tree;
run 10's setup fall with that restitch came from a product to cell sum path launched 72 ps after
its capture, and here, with the restitch and release 1.2's tree, setup was -9.6 ps after
global-route repair and +15.2 ps after the ECO stage.

The target report failed on the three open targets, since ``tb/pending`` did not yet name them,
so ``make signoff`` ended with an error although the sign-off command passed (below). With the
rows added (cb7eef4), ``scripts/check_targets.py`` on the same reports gives ``TARGETS OPEN`` and
exit 0.

Sign-off
--------

``SIGNOFF FAIL tmu (not signed off): 26 passed; failed: ir, electrical``, at 40756f9, the sign-off
command's run taking 34 minutes. Every other check passed:

- ``goals``: 101.69 mW at TT on the workload against the goal of 102 mW (run 18: 102.47); banks
  68.97 mW, clock network 4.51 mW (run 18: 5.09; release 1.1: 7.01), flops 8.66, other cells
  19.54, leakage 1.44.
- ``slack``: setup +15.2 ps at SS, +115.7 at TT, +157.2 at FF; hold +7.4 ps at FF, +15.5 at TT,
  +20.1 at SS; shift mode setup +375.3 ps at SS.
- ``clocks``: port register skew 31.9 ps at SS (limit 45.5), mean clk arrival 214.6 ps at SS,
  169.3 at TT, 145.2 at FF; clock pin slew 43.1 ps at TT (limit 60).
- ``equiv`` and ``rtl``: every output, register (6,984 against the synthesized netlist, 7,017
  against the RTL), clock, reset and macro input proved, none undecided; ``bench`` 13 of 13,
  ``coverage`` 100% of lines and branches, ``mutants`` 30 of 30 and 20 of 20, ``gatesim`` 18
  of 18, ``crossings`` none unlisted, ``lvs``, ``drc`` and ``routing`` clean.
- ``size``: 57,370 cells without buffers and ties; SLVT 19.23% of 64,688 cells
  (``scripts/vt_share.py``).

The project's own checks: the abstract equals release 1.1's (``ABSTRACT PASS``, 1,189 pins),
four-state, SLVT share, floorplan, scan shift (16 chains, 6,984 flops) and the spare listing
(38 groups, the farthest core point 23.75 um from a group) pass; the target report is above.

The two failures:

- ``ir``: VDD 12.0 mV (1.71%), VSS 15.3 mV (2.19%) under ``clktrunk_tap_2_0`` at (129.2, 34.0)
  um. The grid's M6 pieces between the tile banks, kept since run 18, were cut over the banks'
  1 um halo too, and the VSS piece between tile banks 1 and 3, where the tap stands, ended 0.4
  um short of the VSS M7 strap at either end, so it reached M7 through no via; the VDD piece
  reached its strap. cb7eef4 cuts at the banks' own edges, which gives that VSS piece two vias
  to M7 (checked on the grid stage's database).
- ``electrical``: three pins over the slew limit at SS (0.372 and 0.365 ns against 0.32), all on
  one net behind a flop that the ECO stage had swapped to R for power. cb7eef4 sends a swapped
  flop that drives a net over its limit back to L.

The drop by region (the highest node of each 25.5 x 32.1 um region, as the specification reads
release 1.1's drop from run 15), against release 1.1:

==================================  ==============  ==============  ==============  ==============
rows (north to south)               VDD run 20      VDD rel. 1.1    VSS run 20      VSS rel. 1.1
==================================  ==============  ==============  ==============  ==============
y 96 to 128 um                      1.5 to 2.2      1.7 to 2.6      1.4 to 2.6      1.7 to 2.6
y 64 to 96 um, accumulator banks    2.0 to 6.4      2.0 to 11.9     2.0 to 7.1      2.0 to 11.5
y 32 to 64 um, operand band, banks  9.4 to 12.0     6.3 to 7.7      4.2 to 15.3     4.1 to 8.0
y 0 to 32 um, I/O band, banks       4.0 to 6.9      4.0 to 6.2      10.9 to 11.3    6.7 to 7.1
==================================  ==============  ==============  ==============  ==============

The accumulator banks' extra M7 pair took their drop from 11.9 to 6.4 mV (VDD); the bank band,
with half its M6 over the tile banks, rose to 12.0 mV on VDD and, under the clock tap, 15.3 mV
on VSS.

Run 21 repeats the flow from a clean clone at cb7eef4.
