=====================================
Run 3: placement with carry-save sums
=====================================

Commit 10317a0 (RTL) with the flow of 5f58423, at 8 threads. Synthesis gave 59,412 cells, 15.5% SLVT
on the synthesized netlist. After detailed placement there were 64,672 cells, 8,455 um2 of cell area
and 47.2% utilization of a 200.93 x 125.55 um core. Global route had no overflow and 18.1% usage, M2
the highest at 36.8%. Scan stitching made 15 chains of up to 460 clk flops and one of 79 cfg_clk
flops.

The carry-save cell sum and column reduce removed the run 2 path. Timing repair after placement::

   0*    | ... | -32.696 | -78282.4 | -679.1 | 61 | g_column[3].u_column.running_sum[29]/D
   final | ... |   0.039 | -77500.0 |    0.0 |  0 | g_column[2]...g_cell[1].u_cell.product[1][16]/D

The report at SS gave WNS +0.3 ps and no failing endpoint. Before repair the worst path was the
one-cycle accumulate (32-bit add behind the forward select) at -32.7 ps, and after it the S3 products.
Both are single-stage paths that the plan sets, and repair closed them with Vt swaps and sizing.

The run went on to the clock tree from this placement. The accumulator RTL changed after this
synthesis (commit b74d135, the zero flags set with constant bounds), which is the same logic, so the
placement was kept rather than synthesized again.

Picture of this placement: ``run3_placed.png``.
