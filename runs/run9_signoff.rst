==============================
Run 9: the first SIGNOFF PASS
==============================

Run 9 is ``make signoff THREADS=8`` on a fresh clone of commit da569f8, with ``build/`` an
empty cache folder. The flow is run 8's (commit b205402); the commits between change only
the records and the configuration's pending list, which is now empty. The run started at
10:48, wrote GDS at 12:11 and ended at 12:37. Every stage repeated run 8's result at the
same thread count: the same figures at the tree, at global route and after routing.

=====================================  ===============================
stage                                  time at 8 threads
=====================================  ===============================
synthesis                              4 min
floorplan to detailed placement        10 min
clock tree                             7 min
global route and its repair            11 min
detailed route                         50 min, 0 markers, 22.7 GB peak
fill, final database, netlist and GDS  2 min
project checks and sign-off            26 min
=====================================  ===============================

Detailed routing took 50 minutes against run 7's 82, on a machine with no other run beside it.

Verdict
=======

``SIGNOFF PASS tmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``.
lock had nothing to compare in a clone outside the project's own folder, and the kit has no
antenna rules. The project's own checks passed: four-state check (44 samples), SLVT share
19.95% of 67,447 cells, floorplan check, and the scan shift through all 16 chains.

============================================================================  ===============================================
figure (sign-off)                                                             run 9
============================================================================  ===============================================
setup WNS, func                                                               +3.0 ps at SS, +126.8 at TT, +167.4 at FF
hold WNS, func                                                                +13.4 ps at SS, +14.2 at TT, +2.6 at FF
setup WNS, shift                                                              +375.2 ps at SS
clk mean insertion at the registers 307.1 ps at SS, 229.4 at TT, 186.3 at FF
port registers from the mean                                                  15.4 ps
clock pin slew at TT                                                          43.8 ps
IR drop                                                                       1.71% (11.9 mV)
power at TT on the workload                                                   104.9 mW, 69.0 mW of it in the banks
cells                                                                         67,447 placed, 57,172 logic, 60,067 synthesized
die                                                                           203.958 x 128.25 um (26,157.6 um2)
signal wire                                                                   408,164 um, none above M7
============================================================================  ===============================================

The worst paths are in ``run9_paths.txt`` (``scripts/worst_paths.py`` on the sign-off timing
reports). The worst setup path at SS runs from an A operand register through the dot cell's
multiplier into a product register of column 2: 22 arcs of 20 to 68 ps, most of them SLVT,
and the capture clock arrives 58.4 ps before the launch clock (279.2 against 337.6 ps),
since the operand group and the product group sit behind different clock gates. The worst hold path at FF runs from a
tile bank's data register into the operand row register, through four hold buffers, with
the capture clock 79.9 ps after the launch clock. It is also the worst path of the shift
mode, where the functional budgets stay on. The worst scan shift path (a scan input) has
12.6 ps of hold at FF, on the configuration clock's chain.

Not run: an ECO stage (the flow has none at this commit), and ``make views``.
