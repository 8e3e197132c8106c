======================================
Run 11: the release run of release 1.0
======================================

Run 11 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of the release
commit f1264f9, with ``build/`` a link to an empty cache folder. The clone sat beside the
project's own checkout, so the sign-off command compared the lock. The flow is run 9's with
the ECO stage added after detailed routing. It started at 13:40, wrote GDS at 15:07 and gave
its verdict at 15:29, 1 hour 49 minutes in all.

=====================================  ==================================
stage                                  time at 8 threads
=====================================  ==================================
synthesis                              3 min
floorplan to detailed placement        10 min
clock tree                             6 min
global route and its repair            10 min
detailed route                         48 min, 0 markers
ECO                                    6 min (350 s), no net routed again
fill, final database, netlist and GDS  3 min
project checks and sign-off            22 min
=====================================  ==================================

Every stage before the ECO repeated run 9's result at the same thread count: 3,442 hold
buffers after the tree, 252 at global route with setup -21.7 ps after repair, no overflow,
and after detailed routing no marker, setup +3.0 ps at SS and hold +2.6 ps at FF.

ECO stage
=========

Six cells on the two setup paths under 10 ps were swapped one step faster, and 25 cells on
hold paths under 6 ps at FF one step slower: ten launch flops from LVT to RVT, four buffers
from LVT to RVT and eleven OR2 and OA21 cells from SLVT to LVT. No cell was added, none moved, no wire changed, and no net was routed
again (0 of 68,074). The SLVT share went from 19.95% to 19.93%.

==========  ==============  =============
corner      setup WNS (ps)  hold WNS (ps)
==========  ==============  =============
SS, before  +3.0            +13.3
SS, after   +10.1           +13.3
TT, before  +126.9          +14.0
TT, after   +126.9          +14.0
FF, before  +167.7          +2.6
FF, after   +167.7          +6.1
==========  ==============  =============

The ECO's own figures (TT loaded beside SS and FF in one session) equal sign-off's, one
corner at a time, to 0.1 ps. The branch that adds cells and routes the touched nets had
nothing to do in this run.

Verdict
=======

``SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. The lock was compared and passed. record wrote the run's figures to
``runs/signoff.csv`` (``--record``), so it compared nothing. Every check with its items and
notes is in ``run11_checks.rst``. The project's own checks passed: four-state check (44
samples), SLVT share 19.93% of 67,447 cells, floorplan check, and the scan shift through all
16 chains (6,974 flops, 560 shift cycles).

============================================================================  =====================================================
figure (sign-off)                                                             run 11
============================================================================  =====================================================
setup WNS, func                                                               +10.1 ps at SS, +126.8 at TT, +167.4 at FF
hold WNS, func                                                                +13.4 ps at SS, +14.2 at TT, +6.1 at FF
setup WNS, shift                                                              +375.2 ps at SS
clk mean insertion at the registers 307.1 ps at SS, 229.4 at TT, 186.3 at FF
cfg_clk mean insertion                                                        144.3 ps at SS, 105.8 at TT, 84.8 at FF
port registers from the mean                                                  15.4 ps
clock pin slew at TT                                                          43.8 ps
IR drop                                                                       VDD 1.71% (11.9 mV), VSS 1.65%
power at TT on the workload                                                   104.9 mW, 69.0 mW of it in the banks, 1.46 mW leakage
cells                                                                         67,447 placed, 57,172 logic, 60,067 synthesized
die                                                                           203.958 x 128.25 um (26,157.6 um2), 49.5% used
signal wire                                                                   408,164 um, none above M7
============================================================================  =====================================================

Worst paths
===========

The excerpts are in ``run11_paths.txt`` (``scripts/worst_paths.py`` on the sign-off timing
reports). The worst setup path at SS (+10.1 ps) runs from the reduction pipeline's item
register through the running-sum adder of column 3, 22 arcs of 21 to 73 ps, all but two of
them SLVT. The worst hold path at FF (+6.1 ps) runs from a load port row register into a
tile bank's write data pin. The worst path of the shift mode is that same hold path, since
the functional budgets stay on in shift mode, and the worst scan shift path has 12.6 ps of
hold at FF.

The congestion map at global route is ``run11_congestion.png`` and the layout of the
signed-off database ``run11_final.png`` (``make pictures``).

Hand-off views
==============

``make views`` ran on run 11's database after the verdict, at 8 threads, in 13 minutes, and
every view passed its check (``build/views/check.txt``):

- Liberty at each corner against the block's own timing on the same extracted database: 24
  setup and hold arcs on six inputs equal to within 0.01 ps, and clock-to-output of five
  outputs within 0.3 to 1.0 ps at 4 fF (the table's interpolation) and 0.01 ps at 20 fF. 573
  inputs carry setup, 571 hold and 564 outputs clock-to-output. Area 26,157.6 um2, leakage
  2,476.9 uW at SS, 1,460.7 at TT and 1,396.8 at FF.
- Abstract LEF against the layout: 1,189 pins, none moved, every run of the Pin order
  document on its edge and layer, 38 supply straps on M9, blockages on M1 to M9 with none
  of the 134 M9 blockages within spacing of a strap.
- Netlist against the sign-off netlist: 67,457 cells, 66,887 nets, 6,974 scan flops with the
  same scan inputs and enables, 16 chains.

What went wrong after the verdict
=================================

``make views THREADS=2`` was started once the verdict was in. The routing stage's stamp
holds the thread count, so make began routing again at two threads. It was stopped before it
wrote a database, the stamp was set back to the 8-thread content, and the views were then
written with the run's own thread count. The restart overwrote the routing stage's log and
summary file in ``build/``; the routing figures above were read from them before. The
databases, the GDS and the sign-off reports are the run's own. ``make views`` must be run
with the thread count of the run it reads.

Not run: the branch of the ECO stage that adds cells and routes again, which had nothing to
do.
