=====================================================
Run 6: clock group balance, port buffers and the grid
=====================================================

Run 6 is a set of trials on earlier databases, each judged before the full run 7. The tree
trials start from run 4's scan-stitched placement (RTL 10317a0), the grid trials from run 3's
final layout. Figures are at SS unless marked; register arrivals are the midpoint of early
and late, as the SDC's port budgets take them.

Where the skew came from
========================

Run 4's tree, rebuilt from its placement with the flow of commit cb5d22b, was read group by
group: each register was put in the group of the clock gate above it, or the ungated group.
The tree builder gives each gate its subtree's delay as the sink's own and moves the big
groups' gates earlier (their clock pins at 161 ps) than the small ones' (up to 278 ps), but
coarsely:

================================================  ===========
figure                                            value
================================================  ===========
registers of clk                                  6,905
mean arrival                                      328.9 ps
group means                                       313.0 to 370.3 ps
ungated group (504 registers)                     mean 355.9, 340.4 to 424.1 ps
load and store port groups (520, 512, 512, 512)   313.0 to 316.5 ps
completion ids (ungated, west edge)               up to 48.8 ps after the mean
================================================  ===========

Putting the ungated registers behind one buffer at the root, so that the tree builder
treats them like a gate's subtree, made it worse: mean 362.4 ps, registers from 322.1 to
432.0 ps. It was not kept.

Group balance
=============

``flow/clock_balance.tcl`` moves each group toward the mean arrival once the tree is built
(the method is in the specification's clock tree section). From run 4's scan-stitched
placement, with the port buffers added in detailed placement:

=============================  ===================  ===================
figure                         first rule           rule of run 7
=============================  ===================  ===================
rounds                         5 (stopped)          6 (stopped)
buffers added                  7                    25
head buffers bypassed          13                   12
heads moved up a level         19                   18
group means                    300.7 to 349.8 ps    321.2 to 350.3 ps
all registers                  296.2 to 386.3 ps    312.9 to 416.8 ps
mean insertion                 328.5 ps             337.9 ps
=============================  ===================  ===================

The first rule let a group move in one direction only, and four groups that a coarse pull
had taken 25 to 28 ps early were then held there. The rule of run 7 always allows a buffer
in front of an early group and forbids a pull only after one. The far registers of the
ungated group (the completion ids at the west edge and a few bank-side flops in the south
west corner) are not moved by a group step and stay up to 80 ps after the mean.

With the first rule the rest of the flow ran on to global route:

============================================  ===========
figure                                        run 6 (run 4)
============================================  ===========
hold buffers after the tree                   4,258 (5,673)
setup WNS after the tree's repair             -7.8 ps (-13.0)
global route overflow                         0 (0)
setup WNS at global route, before repair      -33.9 ps
hold buffers at global route                  335
setup WNS at global route, after repair       -21.4 ps (run 3: -20.2)
hold WNS at global route, after repair (FF)   +9.6 ps
============================================  ===========

Grid
====

Sign-off's IR check ran on run 3's final layout (its power: 104.6 mW at TT, 69.0 mW of it
in the banks) with the grid as it was and with two denser grids put on the same database in
place of the first (``pdngen -ripup``; the signal wires are left as they are, which the drop
does not see):

====================================================  ==========  ==========
grid                                                  VDD drop    VSS drop
====================================================  ==========  ==========
M5, M6 at 10.8 um, M7 at 21.6, M8, M9 at 32.4         9.78%       9.75%
M5, M6 at 5.4, M7, M8, M9 at 10.8, banks 2.16         1.83%       1.91%
as above, bank straps at 1.08                         1.71%       1.70%
====================================================  ==========  ==========

The worst point is the accumulator banks in each case; with the dense grid the logic drops
at most 6.7 mV. The last grid is the one in ``flow/pdn_grid.tcl``.

Other checks on run 3
=====================

On run 3's final database, ``signoff run --only equiv,crossings,power,ir,antenna`` gave:
equiv passes (6 items), power passes, antenna is not applicable (the kit has no antenna
rules), ir fails as above, and crossings failed on one entry of the configuration: a
shift-mode reset entry that matched nothing, since sign-off does not search the shift mode.
The entry was removed. ``signoff run --only rtl`` passes on run 3's final netlist against
the RTL of commit 975d517.
