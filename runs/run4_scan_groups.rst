======================================
Run 4: scan chains by clock-gate group
======================================

Run 4 repeats run 3 from its global placement (the same netlist and placement stages, copied), with
one change in ``flow/scan_stitch.tcl``. Run 3 cut the clk flops into fifteen bands from south to north,
so a chain crossed from one clock gate's flops to another's hundreds of times, and each such scan hop
sees the skew between two gated branches as a hold miss. Run 4 takes the flops gate by gate (39
groups), each gate's flops from south to north and the gates in order of their mean height, and a
chain leaves one gate only for the next.

Timing repair after placement again closed setup (WNS +0.047 ps, from -115.9 ps before repair). The
clock tree and its repair, against run 3:

.. list-table::
   :header-rows: 1

   * - after the tree
     - run 3
     - run 4
   * - hold endpoints failing before repair (FF)
     - 2,219
     - 1,183
   * - hold buffers added
     - 8,376
     - 5,673
   * - setup WNS after repair (SS)
     - -9.4 ps
     - -13.0 ps
   * - hold WNS after repair (FF)
     - +7.7 ps
     - +7.4 ps
   * - skew at SS (min to max insertion)
     - 180 ps
     - 169 ps

The chain order removed a third of the hold buffers. The rest follow from the 170 ps spread between the
gated and ungated branches, which the tree builder did not balance, and still lie far above the 880 that
the plan budgets. That is the next fix, in the tree rather than the chains.

Global route after the tree had no overflow, and its repair left setup at -30.5 ps (TNS -362.9 ps, 47
endpoints) and hold at +10.0 ps at FF with 178 more hold buffers. Detailed routing of run 4 was stopped
a quarter of the way in, because run 3's detailed route was already running and the two together came
within 11 GB of the machine's memory.
