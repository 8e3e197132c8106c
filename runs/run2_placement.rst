===========================================
Run 2: placement after the first RTL fixes
===========================================

Commit 3762553 (RTL) with the flow of 5f58423, at 8 threads. Synthesis gave 59,802 cells, 12.5% SLVT
by ``scripts/vt_share.py`` on the synthesized netlist. After detailed placement there were 68,179 cells,
8,694 um2 of cell area and 47.9% utilization of the same 201.37 x 125.82 um core. Global route had no
overflow and 17.8% usage. Scan stitching made 15 chains of 459 to 460 clk flops and one chain of the
cfg_clk flops.

Timing repair after placement::

   0*    | ... | -101.139 | -90395.6 | -5039.5 | 189 | g_column[2]...g_cell[2].u_cell.product[1][15]/D
   final | ... |  -33.547 | -77796.8 |   -62.1 |   2 | g_column[2]...g_cell[1].u_cell.cell_sum[17]/D

The report at SS then gave WNS -31.9 ps and TNS -58.9 ps on two endpoints, inside the -45 ps bound for
trial placement. The worst path runs from a product register to the cell sum through 26 levels of
OR5, OA211 and AO221 gates, 826 ps of logic: the four products were added by three chained adders,
each with its own carry chain. The second failing endpoint is the same kind in another cell.

Fix (commit after 3762553): the cell sum and the column reduce first compress their four words to a
sum word and a carry word with two levels of full adders, so one carry-propagate add remains in each
stage. The products themselves were at -101 ps before repair and were brought in by Vt swaps; they
are the next path to watch.

Picture of this placement: ``run2_placed.png`` (blue macros, orange flops, green logic, magenta
buffers, white pins).

Not checked in this run: clock tree, hold, routing.
