==================================================
Run 16: clock tree and grid trials for release 1.2
==================================================

Run 16 is a set of trials on one placement: release 1.2's folded RTL through detailed
placement with release 1.1's flow (commit 7b67aaf, 6 threads), and then the clock tree stage
and global route of each trial, at 4 or 8 threads. The grid trials change only the straps of
the trial's tree database before global route, and the drop of each grid was read on release
1.1's final layout and workload power (run 15) with the sign-off's own drop analysis. Every
figure here is a placement or global-route estimate; clock figures use M5's resistance for
every clock net, and the mean is the mean register arrival at SS that the sign-off uses.

Clock tree
----------

Release 1.1's tree builder had put delay buffers on the root of ``clk`` (four BUFx16f in a
row below the pin) to balance its slowest gated branch, a gate of 520 flops spread over the
whole south edge. The trials build the trunk, gates and leaves from the floorplan instead.
The means are in ps at SS, after the tree is built and at the end of the stage; the worst
group is the one furthest from the mean after the balance, in ps.

======  ====================================================  ==========  ==========  ==========  ==========
trial   change                                                mean, tree  mean, end   worst grp   hold cells
======  ====================================================  ==========  ==========  ==========  ==========
t1      one root, two halves, eight taps; gates cloned by     261.5       stopped     +95.5       `-`
        region (39 clones); tree builder below the gates
t2      own leaves of 24 below the gates, ICGx5               240.0       `-`         `-`         `-`
t3      leaves of 20 (SLVT), pad-only balance, taps BUFx24,   238.3       240.8       +17.0       2,127
        trunk at twice the width
t4      load input gates on the half buffers                  244.3       247.8       +18.6       2,143
t5      load input gates on a tap of their own                240.7       243.9       +16.4       2,037
t6      kit's delay cells (HB1 to HB4) for hold repair        240.7       243.9       +16.4       1,286
t7      clones of at most 80 registers (74), heads by         236.8       240.3       +24.7       1,100
        region and size (10)
t8      two roots, two half buffers a half; late groups       225.8       stopped     +71.8       `-`
        pulled past their tap
t9      no pull; taps at the centre of their gates            223.3       227.2       +24.3       1,110
t10     each head its own group, balance against each         223.3       229.0       +20.7       1,037
        round's mean, late groups' leaves sized up
======  ====================================================  ==========  ==========  ==========  ==========

Release 1.1's tree stage had a mean of 326.7 ps on the same kind of estimate, and 3,442 hold
cells after the tree.

In t1 the tree builder below each gate added a root buffer and two or three levels, and the
old balance, which moves a late gate up one level, swung the groups by 40 ps a round until
the spread reached 203 ps; the run was stopped. Own leaves (t2) took 22 ps off. The trunk's
three stages took 157 ps of t2's 259 ps at the registers (late-derated), 60 ps of it in the
root's 166 um of wire. Two roots and two half buffers a half (t8, t9) took the mean 17 ps
lower. In t8 a late group's gate was moved up past its tap; that moved it 40 to 70 ps and the
rounds did not settle, so t9 and later never move a gate.

The ld_data inputs took 1,534 of t3's 2,127 hold cells, three BUFx2 a pin: their flops were
clocked 10 ps after the reference register at FF. A tap of their own (t5) left those groups
15 to 19 ps early at SS and took the cells before the input buffers from 1,053 to 537, but
not the total, and freeing the delay cells HB1 to HB4 for hold repair (t6) took the total to
1,286.

After global-route repair t3 ended at -0.8 ps and t4 to t9 at -17.6 to -19.4 ps, each on a
product to cell sum path of one column whose product group was about 45 ps later than its
cell sum group. That is the skew the balance leaves between a late group and an early one.

Grid
----

=====  ======================================================  ============  ===========  ===========  ===========
grid   change on t3's tree                                     full gcells   above 90%    VDD (mV)     VSS (mV)
=====  ======================================================  ============  ===========  ===========  ===========
g0     release 1.1's grid                                      514           2,685        11.9         11.5
g1     M6 at 10.8 um over the bank band, pairs at 23.6 and     109           2,923        13.2 [#]_    12.4
       34.4 um kept; three more M7 pairs over each
       accumulator bank
g2     as g1, with the tile banks' M5 at 2.16 um and one       112           2,327        `-`          `-`
       more M7 pair over each accumulator bank
g2a    as g2, with the pairs at 18.2, 29.0 and 39.8 um kept    `-`           `-`          11.4         12.8
g3     as g2a, with the tile banks' M5 at 1.08 um              587           1,840        9.9          11.2
=====  ======================================================  ============  ===========  ===========  ===========

.. [#] from the design review's worked case (P4) with the bank band change alone.

Over a bank only M6 runs across, and a gcell row that an M6 pair covers whole has no
horizontal track left, which is where the full gcells are: in g0 they lie in two rows over
every tile bank. Whether a pair covers a row whole depends on where it stands against the
gcell grid (0.57 um): the pairs at 23.6 and 34.4 um straddle two rows, and those at 18.2,
29.0 and 39.8 um do not. g3 has the best drop and the fewest gcells above 90%, but keeps the
pairs that fill rows. The release flow therefore takes g3 and starts every M6 strap 0.27 um
higher, where the kept pairs straddle two rows; run 17 measures it.

Release 1.1 from its own commit
-------------------------------

``make release-1.1 RELEASE_GOAL="synth eco-synth" THREADS=2`` exported commit 3fac1ae to
``build/release-1.1`` and ran release 1.0's synthesis and the patched copy's synthesis there,
in 6 minutes 31 seconds. Both netlists equal run 13's, line for line apart from the source
path attributes. Release 1.2's own synthesis of the folded RTL equals run 13's patched
synthesis in the same way. The rest of that command (the release 1.0 flow, the ECO and the
sign-off) was not run.

Release flow at 597af81
-----------------------

After the trials, the release flow of 597af81 (trunk, clones, own leaves, delay cells for hold,
the grid of g2 with the bank band's pairs, spares) ran on the same placement at 8 threads from
the tree stage on: 1,296 hold cells after the tree, 95 full gcells and 1,896 above 90% at
global route, and setup -14.9 ps after global-route repair. Detailed routing stopped converging at
39 markers, all of the kit's rectangles-only rule, on trunk wires that the non-default rule had
widened twice on M4 and M5, and stayed there from iteration 17 to 25; the run was stopped there.
42326ab widens only M6 and M7.
