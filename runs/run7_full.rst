=================================================
Run 7: first full pass from a clean checkout
=================================================

Run 7 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 975d517
(RTL last changed in b74d135), with ``build/`` a link to an empty cache folder. It rebuilt
every stage from synthesis to GDS, ran the project's own checks and then ``signoff run
signoff/tmu.toml`` with every check, both modes and every corner. The later commits change
no stage's result: the floorplan script that fixes the outline gives the same database as
run 7's floorplan (die, core, rows and macro places compared).

Flow
====

Stage times at 8 threads, from 05:02: synthesis 4 minutes, the stages to detailed placement
12 (global placement 10), the clock tree 10, global route 14, detailed route 82, fill and
the final database, netlist and GDS 3. GDS was written 2 hours 5 minutes after the start.

============================================  ==========================================
stage                                         result
============================================  ==========================================
synthesis                                     60,077 cells (with the ten macros)
floorplan                                     core 201.80 x 126.09 um, 45.9% filled
detailed placement                            573 input buffers; WNS +0.04 ps at SS
                                              (-41.2 before repair), ideal clocks
clock tree, before balance (SS)               registers' insertion 267.9 to 412.2 ps
                                              (macros included), mean 324.3
group balance                                 5 rounds: 13 buffers added, 5 bypassed,
                                              4 heads moved; worst group 18.5 ps from
                                              the mean, registers spread 59.1 ps
after the tree's repair                       3,314 hold buffers; setup WNS -26.8 ps,
                                              hold +8.4 ps (FF)
global route                                  no overflow; 2,570 of 80,325 gcells above
                                              90%, 539 full; WNS -57.7 ps, then -18.5
                                              after repair with 211 hold buffers
detailed route                                0 markers; extracted: setup +1.6 ps (SS),
                                              hold +0.6 ps (FF), +9.5 ps (SS)
final                                         66,705 cells in the netlist, SLVT 20.18%,
                                              49.2% of the core without fill
============================================  ==========================================

Register arrivals after the tree, read group by group on the placement estimate: the
group means lie between 314.9 and 341.0 ps, all ``clk`` registers between 308.6 and
368.0 ps, mean 326.6 ps. The port registers lie within about 15 ps of the mean at SS by
that estimate; sign-off's figure on the extracted tree is in the next section.

The denser grid costs routing room: run 3 had 1,422 gcells above 90% and none full, run 7
has 2,570 and 539, over the banks and between the west banks (the congestion map).
Detailed routing still ended with no marker, in 82 minutes against run 3's 78.

Project checks
==============

``make signoff`` ran these before the sign-off command, all on the final database or
netlist: four-state check (44 samples, no control output unknown after reset): pass; SLVT
share 20.18% of 66,705 cells: pass; floorplan check (utilization 49.2%, 16 chains of at
most 460 flops, one clock each): pass; scan shift through all 16 chains (6,974 flops, 560
shift cycles): pass.

Sign-off
========

The command's verdict was SIGNOFF FAIL: 25 checks passed, two failed (clocks and
electrical), and lock, frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (the clone had no lock folder beside it; the kit has no antenna rules; the record
check wrote ``runs/signoff.csv`` with ``--record``).

============  =======  ==============================================================
check         result   figures
============  =======  ==============================================================
design        pass     14 items
bench         pass     13 items; tdp_cycles 272
coverage      pass     lines 453 of 453, branches 179 of 179
mutants       pass     30 of 30, 20 of 20 control (one more proved equivalent)
gatesim       pass     all nine runs on the synthesized and the final netlist, from
                       three random starts and from all ones
size          pass     57,172 cells, buffers and ties aside (60,067 synthesized)
equiv         pass     final netlist against the synthesized one (scan_en at 0)
rtl           pass     final netlist against the RTL
structure     pass     7 items
crossings     pass     6 items; 59 crossings found
placement     pass     legal, taps within 12.42 um; 66,705 cells, 49.2% of the core
macros        pass     11 items
grid          pass     7 items
routing       pass     no marker, open or short; 404,795 um of signal wire, none above
                       M7
power         pass     104.9 mW at TT on the workload, 69.0 mW of it in the banks
                       (as their Liberty views and the configured bank power give it),
                       every pin annotated
ir            pass     VDD 1.71% (11.9 mV), VSS 1.65%, worst at accumulator bank 1
drc           pass     258 rules, no marker beyond a stock block's
lvs           pass     7 items
corners       pass     11 items
parasitics    pass     3 items
slack         pass     setup +1.6 ps (SS, a dot cell product to its cell sum), hold
                       +0.6 ps (FF, a bank data register to the A row), every mode and
                       corner
clocks        fail     only the stale pending row for port skew, which no longer fails:
                       port registers at most 15.5 ps from the mean (SS, limit 45.5);
                       clock pin slew 38.8 ps at TT (limit 60); mean arrival 306.1 ps
electrical    fail     slew: 18 pins at SS, 27 at TT, 35 at FF over 320 ps, worst
                       323.3, 336.3 and 359.7 ps, all loads of one 100-load net in the
                       load port's write data path; port buffers: 9 scan outputs leave
                       straight from the last flop of their chain
sdc           pass     21 items
constrained   pass     19 items
exceptions    pass     3 items
goals         pass     logic cells 57,172 (at most 75,000); tdp_cycles 272 (at most 272)
============  =======  ==============================================================

What follows for the flow (commit b205402, not yet run in full): outputs are buffered like
the inputs, and repair after global route keeps 20% of slew and capacitance in hand. The
stale port skew row was removed from ``signoff/pending``.

Other figures
=============

Hold cells by what they feed, from ``flow/report_hold_cells.tcl`` on the final database
(3,525 cells in 2,641 chains; a chain with ends of two kinds counts under both):

========================================  ======
end of the chain                          cells
========================================  ======
an input pin's buffer                     1,293
logic with unnamed output nets            674
flop data input                           599
scan input                                425
logic behind the bank data registers      244
logic behind the accumulator banks        121
load port write data                      80
bank input                                54
other logic                               47
========================================  ======

The inputs have a minimum delay of 0 from the mean clock arrival (the locked port budgets),
so each input's path to its flop needs the flop's hold time and the clock's spread in
buffers.

Macro input hold at FF on the extracted final database (``flow/report_macro_hold.tcl``):
all 744 timed bank inputs meet it, the worst by 3.4 ps (tile bank 7, write data bit 17).

The hand-off views were written from the final database, one corner a session
(``flow/views.tcl``; the make target ``views`` does the same): Liberty, SPEF for SS, TT and
FF, the abstract LEF, the netlist, the SDC and the GDS. The clock-to-output of cmp_valid at
its smallest load and slew is 489.4 ps at SS, 360.4 ps at TT and 287.0 ps at FF, so each
corner's view carries its own delays.

ECO trials
==========

Two trials of a timing ECO on run 7's routed database (not in the flow): extraction at SS and
FF, repair against margins of 5 ps of setup and 3 ps of hold (five hold buffers), the new and
resized cells legalized with all others locked, the wires of the touched nets destroyed and
global route run incrementally. The detailed router then took every net again when all
guides were kept (its track assignment counted as many wires as a full route) and, with
guides kept only on the touched nets, reported 664,242 markers a third of the way through
its first pass at 25 GB. Both were stopped. The flow has no ECO stage yet.
