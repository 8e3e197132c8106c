============================================
Run 21: release 1.2 from a clean clone again
============================================

Run 21 is release 1.2's flow at cb7eef4 on a fresh clone with an empty build folder, at 8 threads
on this machine, by ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, from 17:48 to 19:40. Against
run 20 it cuts the grid's M6 pairs over the tile banks at the banks' own edges rather than their
halo, so that the pieces between the banks reach the M7 straps beside them, and the ECO stage
sends a flop swapped to R back to L where it drives a net over its slew limit. Every stage ran
from the start; release 1.1's rebuild (``make views`` in ``build/release-1.1`` at 6 threads) ran
beside it.

Flow
----

==============================================  ===========================================
stage                                           result
==============================================  ===========================================
clock tree                                      74 gate clones of 18 gates, 10 heads, 448 LVT
                                                leaves; mean 235.0 ps on the placement
                                                estimate, worst group +22.3 ps; 1,017 hold cells
global route                                    no overflow; 64 gcells at 100%, 2,220 above 90%;
                                                99 hold cells; setup -15.2 ps after repair
detailed route                                  36 minutes, 0 markers after 5 iterations,
                                                397,504 um of wire, peak 22.6 GB
ECO stage                                       1 Vt swap for hold; 5,745 flops from L to R for
                                                power, none sent back for slew (setup +15.0 to
                                                +14.8 ps at SS, hold +6.2 to +11.7 ps at FF); no
                                                cell added and no net routed again (5 minutes)
==============================================  ===========================================

Targets
-------

From ``make report-targets`` in ``make signoff``, with ``tb/pending`` naming the three open ones:

==============================  ======  =========  =========  =========
target                          limit   run 21     run 20     run 18
==============================  ======  =========  =========  =========
mean clk arrival (SS)           200     213.8 ps   214.6 ps   210.2 ps
clk levels from the pin         9       7          7          7
worst clk group from the mean   15      25.6 ps    29.0 ps    25.0 ps
hold cells                      1,850   1,116      1,084      1,049
full gcells at global route     100     64         73         121
gcells above 90%                1,300   2,220      2,273      2,094
==============================  ======  =========  =========  =========

``TARGETS OPEN: clk_mean_arrival_ps clk_group_distance_ps gr_hot_gcells``, exit 0. Each level's
mean arrival from the pin: 40.1, 84.4, 124.3, 168.3 and 207.2 ps for levels 1 to 5, the
registers behind a leaf at 215.3 ps and behind one more balance buffer at 210.9 ps. The
accumulator loop launched at 228.6 ps and captured at 194.9 ps (skew 33.7 ps, slack +20.1 ps).
Hold cells: 1,017 after the tree, 99 at global route, 0 in the ECO stage; by class in the final
database, port inputs 533, load port input rows 0, bank inputs 190, operand group 3, scan links
69, other 321. The worst group is again tile bank 4's data gate (+25.6 ps), then accumulator
assembly 1's second clone (+22.8 ps).

The project's other checks in ``make signoff`` passed: the abstract equals release 1.1's
(``ABSTRACT PASS``, 1,189 pins), four-state (44 samples), SLVT 19.12% of 64,711 cells, the
floorplan (49.0% of the core), scan shift (16 chains, 6,984 flops, 560 shift cycles) and the
spare listing (38 groups, every count met, the farthest core point 23.77 um from a group).

Sign-off
--------

``SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. ``record`` wrote its 14 figures to ``runs/signoff.csv``. The sign-off command's run took
28 minutes.

- ``goals``: 101.67 mW at TT on the workload against the goal of 102 mW; banks 68.97 mW, clock
  network 4.48 mW (release 1.1: 7.01), flops 8.67, other cells 19.55, leakage 1.44.
- ``ir``: VDD 11.2 mV (1.61%) and VSS 11.4 mV (1.63%), both at ``clktrunk_tap_2_0``.
- ``slack``: setup +14.8 ps at SS, +118.0 at TT, +161.9 at FF; hold +11.8 ps at FF, +20.2 at TT,
  +29.5 at SS; shift mode setup +377.3 ps at SS; every output's setup and hold pass.
- ``clocks``: port register skew 26.9 ps at SS (limit 45.5); mean clk arrival 213.8 ps at SS,
  168.6 at TT, 144.5 at FF; clock pin slew 41.1 ps at TT (limit 60).
- ``electrical``: no pin over its slew or capacitance limit (worst slew 0.294 ns against 0.32 at
  SS), a buffer at every port.
- ``equiv`` and ``rtl``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``crossings``,
  ``lvs``, ``drc``, ``routing`` and the rest pass, as in run 20.

The drop by region (the highest node of each 25.5 x 32.1 um region), against release 1.1:

==================================  ==============  ==============  ==============  ==============
rows (north to south)               VDD run 21      VDD rel. 1.1    VSS run 21      VSS rel. 1.1
==================================  ==============  ==============  ==============  ==============
y 96 to 128 um                      1.4 to 2.1      1.7 to 2.6      1.3 to 2.6      1.7 to 2.6
y 64 to 96 um, accumulator banks    1.9 to 6.4      2.0 to 11.9     1.9 to 7.1      2.0 to 11.5
y 32 to 64 um, operand band, banks  9.4 to 11.2     6.3 to 7.7      4.0 to 11.4     4.1 to 8.0
y 0 to 32 um, I/O band, banks       3.9 to 7.0      4.0 to 6.2      10.8 to 11.2    6.7 to 7.1
==================================  ==============  ==============  ==============  ==============

With its VSS piece reaching M7, the drop under the clock tap between tile banks 1 and 3 fell from
run 20's 15.3 mV to 11.4 mV on VSS, and on VDD from 12.0 to 11.2 mV.

Views
-----

``make views THREADS=8`` on run 21's build wrote the SPEF and the late and early Liberty views of
each corner, each in a session of its own, the LEF, the SDC of both modes, GDS, netlist and chain
list, in 14 minutes. The first time, the layout check failed on the chain list: the chains hold
6,984 flops and the netlist 7,060 scan flops, 76 of them the spare flops that stay off the chains.
142125c compares the chains with the scan flops besides the spares and fails if a chain ends on a
spare; ``make views`` then ran again at 142125c, and every view passed its check
(``build/views/check.txt``): the late and early Liberty views of SS, TT and FF against the block's
own paths within 1.0 ps (1.5 ps between a table's loads), no pin of an early view differing from
its late view in more than clock-to-output; the LEF's 1,189 pins none moved and its outline
203.958 x 128.250 um; one extraction for the three SPEF; the netlist equal to the sign-off
netlist (64,721 cells, 36 ports); 16 chains of 6,984 flops, and 76 spare scan flops off them.

