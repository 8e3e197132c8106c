==================================================
Run 17: release 1.2's flow, stopped by the machine
==================================================

Run 17 was the first attempt at the release run of release 1.2: a clone at 041cad9 (the flow
after the design review, P1 to P10), ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, on the
placement of run 16's folded RTL. It reached global route, was pulled to 42326ab (the trunk's
non-default rule on M6 and M7 only, after run 16's detailed route) and restarted from the clock
tree stage, and then the machine was shut down before that stage's repeat ended. Its build folder
did not survive, and no figure of run 17 after global route exists. Run 18 repeats the whole flow
from a clean clone.

Figures at 041cad9, at SS, with every clock net at M5's resistance (placement and global-route
estimates):

======================================================  =============
item                                                    run 17
======================================================  =============
clock gate clones, head buffers                         73, 10
mean register arrival after the tree                    229.2 ps
worst clock-gate group from the mean                    +21 ps
hold cells after the tree                               984
full gcells at global route (100%)                      121
gcells above 90% at global route                        2,094
hold cells added at global route                        23
setup after global-route repair                         -7.4 ps
======================================================  =============

The grid here was the one that the design review's P4 and P5 fixed (the M6 pairs at 18.2, 29.0
and 39.8 um over the bank band, started 0.27 um higher); 121 full gcells are 21 over the target of
100, and 2,094 above 90% are 794 over 1,300. The trunk's rule at that commit widened M4 to M7 three
times; run 16 had shown that a wide M4 and M5 leaves rectangles-only markers, so the run was
restarted from the tree stage with 42326ab rather than routed.
