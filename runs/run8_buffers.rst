=============================================
Run 8: output buffers and the slew margin
=============================================

Run 8 is ``make signoff THREADS=8`` on a fresh clone of commit b205402: run 7's flow with every
output port buffered as well as every input (``flow/detail_place.tcl``) and repair after global
route keeping 20% of slew and capacitance in hand (``flow/global_route.tcl``). Synthesis and the
floorplan are those of run 7. It started at 07:33 and wrote GDS at 09:42.

============================================  ==========================  ==========
figure                                        run 8                       run 7
============================================  ==========================  ==========
hold buffers after the tree                   3,442                       3,314
setup WNS at global route, after repair       -21.7 ps                    -18.5 ps
global route: gcells above 90%, full          2,556, 564                  2,570, 539
hold buffers at global route                  252                         211
detailed route markers                        0                           0
setup WNS routed and extracted (SS)           +3.0 ps                     +1.6 ps
hold WNS routed and extracted (FF)            +2.6 ps                     +0.6 ps
SLVT share of the final netlist               19.95% of 67,447 cells      20.18% of 66,705
============================================  ==========================  ==========

The project's checks all pass: four-state check (44 samples), SLVT share, floorplan and scan
shift through all 16 chains (6,974 flops).

Sign-off
========

The command's verdict was SIGNOFF FAIL: 26 checks passed, and two failed on bookkeeping
only. electrical: both pending rows written after run 7 (port buffers and slew) no longer
matched a failure, so slew, capacitance and port buffers now pass; the rows are removed.
record: commit b205402 had no ``runs/signoff.csv`` (run 7's recorded figures were
committed after it). lock, frozen, antenna, rebuilt, levels and faults had nothing to judge.

Figures: setup +3.0 ps and hold +2.6 ps (sign-off, every mode and corner), port registers
within 15.4 ps of the mean, clock pin slew 43.8 ps at TT, IR drop 1.71%, power 104.9 mW,
408,164 um of signal wire (run 7: 404,795), cell area 9,022.5 um2, logic cells 57,172.
