=============================================
Run 10: scan chains by clock leaf (trial)
=============================================

Run 10 is ``make final THREADS=8`` on a fresh clone of commit ff20d53, run 9's flow with two
changes in the clock tree stage:

- ``flow/scan_reorder.tcl`` restitched each chain after the tree and the group balance, leaf
  by leaf, keeping its flops, ports, first and last flop.
- ``flow/clock_balance.tcl`` took each round's mean as its target, used BUFx3 (22 ps at SS)
  in place of BUFx4 (28 ps) and took back the buffers of a group that they made later than
  it had been early.

Run 9's tree showed the cause. Of its 6,958 chain links, 3,406 join two flops of one leaf and
carry no hold cell, while the 3,552 between leaves carry 319 of the 329 hold cells before
scan inputs: the 8 ps uncertainty and the 10 ps hold margin turn even 0 to 5 ps of leaf
skew into a miss on a bare QN to SI hop. The worst group (the accumulate gate of column 2,
32 registers) was 8.9 ps early in round 1, and its BUFx4 took it to 18.5 ps late.

==========================================  ===========  ===========
figure                                      run 9        run 10
==========================================  ===========  ===========
chain links between two leaves              3,552        748
scan path length                            31.7 mm      27.2 mm
worst group from the mean (SS)              18.5 ps      10.2 ps
hold cells after the tree                   3,442        3,172
of them before scan inputs                  329          42
setup WNS after the tree's repair (SS)      -26.8 ps     -22.5 ps
global route: gcells above 90%, full        2,556, 564   2,711, 538
setup WNS after global-route repair         -21.7 ps     -39.9 ps
setup TNS after global-route repair         -103.9 ps    -272.5 ps
hold cells at global route                  252          173
==========================================  ===========  ===========

The worst path after global-route repair runs from a product register of column 0 into its
cell sum, with the launch clock at 381.2 ps and the capture clock at 309.2 ps. The run was
stopped after global route, and its detailed route, started later at 6 threads, was stopped
in its first pass so that it would not run beside the release run's. The changes are not in
the release flow: if routing and extraction recover the 25 ps they recovered in run 9, run 10
would end near -15 ps, which is more than the ECO stage's Vt swaps have been seen to recover. Routing this trial is the next step for both findings.

Not run: detailed route, the ECO stage and sign-off.
