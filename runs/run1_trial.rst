==========================================
Run 1: first synthesis and trial placement
==========================================

The first full RTL (commit 2c4ba8e) was synthesized by ORFS at the WC corner with LVT, RVT and SLVT
cells, an empty adder map and ``-noabc``, then taken through the project's stages to detailed
placement. The flow scripts were still being written and were committed in 5f58423.

Size and column count
=====================

Flat synthesis gave 60,137 cells, 6,847 flops, 40 clock gates and 10,967 um2 with the macros, 22%
of the cells SLVT. A hierarchical synthesis of the same RTL gave 64,567 cells, of which the sixteen
dot cells take 41,712 (2,607 each). Halving the grid and its reduce for two columns would leave about
39,000 cells. The planned size is about 50,000, and 60,137 is the nearer of the two, so ``COLUMNS``
stays 4 and a DOT keeps its 272 cycles. The two-column figure is an estimate from the hierarchical
counts and was not synthesized.

Placement
=========

The outline came to a core of 201.37 x 125.82 um (46% of the scan-swapped area at 1.6:1), larger than
the plan's 186 x 116 um because the cell area was larger than its estimate. Global route after
placement had no overflow and 18.7% usage, M2 the highest at 37.4%.

Before repair the worst slack was -109.9 ps on 291 endpoints::

   0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -109.888 | -78311.7 | -13645.8 | 291 | u_sequencer.error_operation[14]/D

Two causes stood out in the paths:

- ``op_tile[3]`` at the west pins (410 ps input budget) decoded into the illegal-operation counter in
  the same cycle, -110 to -120 ps.
- The single ``sign_b`` flag fanned out through about 150 to 200 ps of buffers to every product of
  the sixteen cells, -90 to -124 ps.

Repair brought the worst slack to -0.2 ps on one endpoint, but both paths were fixed in the RTL
(commit 3762553) rather than left to repair. The counter now counts from a registered flag, and the
S2 operand registers hold each byte with its sign bit already extended.

Not checked in this run: clock tree, hold, routing.
