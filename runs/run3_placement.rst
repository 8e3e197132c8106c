=====================================
Run 3: placement with carry-save sums
=====================================

Commit 10317a0 (RTL) with the flow of 5f58423, at 8 threads. Synthesis gave 59,412 cells (59,402 standard cells and the ten macros), 15.5% SLVT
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

Clock tree
==========

The tree (flow/cts.tcl, BUFx12 buffers, clock wires estimated on M5, the SRAMs' clock pins hung on the
register tree after it was built) was repaired at the slow and fast corners with propagated clocks::

   tree   setup_wns_ps -35.1  hold_wns_ps -69.3  hold_failing 2219
   tree   slow insertion_min_ps 272.0 insertion_max_ps 451.8 insertion_mean_ps 332.3 skew_ps 179.8
   repair hold_buffers 8376
   repair setup_wns_ps -9.4  setup_tns_ps -21.6  hold_wns_ps 7.7  hold_slow_wns_ps 23.2

Setup is close, but the tree is poor. The gated branches and the ungated one differ by up to 180 ps at
SS, and hold repair added 8,376 buffers where the plan budgets about 880. In the back-end trial on the
run 1 netlist, about 44% of the hold buffers ended at scan inputs, so chains that cross clock-gate
groups cost most of them. The port registers are then likely to miss sign-off's port-skew limit. The
fixes that follow from this are to stitch chains within one clock-gate group, and to balance the
ungated branch without the delay buffers that the tree builder put at its root.

Global route
============

Global route after the tree had no overflow (1,422 of 79,744 gcells above 90%). Repair on the routed
estimate::

   route  setup_wns_ps -40.1  setup_tns_ps -2022.7  hold_wns_ps -5.9  setup_failing 143
   repair hold_buffers 420
   repair setup_wns_ps -20.2  setup_tns_ps -177.5  hold_wns_ps 9.7  setup_failing 30

Gate-level simulation
=====================

``signoff run --only size,gatesim -D build=build/run3`` on this run's synthesized netlist: size passed
(56,544 logic cells, buffers and ties aside, 59,402 in all, 6,974 registers), and all nine bench runs
passed on the netlist from three random starts and from all ones. The final-netlist half of gatesim
failed only because the run had no final database yet::

   error final/build files.odb: there is no file build/run3/flow/13_final.odb

Detailed route and final views
==============================

Detailed route (8 threads) converged in five iterations, 12,451 violations after the first, then 1,052,
450, 10 and 0. Timing on the extracted wires, read once for each corner::

   route drc_markers 0
   route setup_wns_ps 11.3   setup_tns_ps 0.0   setup_failing 0
   route hold_wns_ps 1.2     hold_slow_wns_ps 6.1   hold_failing 0

Setup gained 31 ps from the global-route estimate, as the extracted wires are shorter than the estimate
(398,242 um in all). check_antennas found nothing, and the final stage wrote the database, DEF,
netlist and GDS.

Sign-off checks run on the routed block (``signoff run -D build=build/run3 --only ...``):

=========================  ========  ==================================================================
check                      verdict   note
=========================  ========  ==================================================================
placement                  pass      die 25,937 um2, core 25,227 um2, cell area 9,297.7 um2
macros                     pass
grid                       pass
routing                    pass      no marker, open or short; 398,240 um of signal wire
antenna                    N/A       the kit has no antenna rules
slack                      pass      36 items, both modes, every corner; SRAM paths are estimates
corners                    pass      one set of RC rules serves slow and fast
parasitics                 pass
electrical                 fail      38 input ports with no buffer (below)
clocks                     fail      port registers up to 51.6 ps from their mean at SS (limit 45.5)
sdc                        pass
constrained                pass
exceptions                 pass
lvs                        pass      metal and vias traced to every pin; SRAMs as black boxes
drc                        pass      55 of 273 windows; 14,703 markers in 17 rules that stock blocks break
structure                  pass      after 16 constant read bits and 31 unread write bits were listed
=========================  ========  ==================================================================

Hold at every macro input (``flow/report_macro_hold.tcl`` on the final database, extracted): all 744
timed inputs meet hold at FF, the worst +5.9 ps at an accumulator bank's ``wdata_in[38]``.

electrical failed on one item::

   fail port_buffers: 38 ports meet logic with no buffer or pad between: cfg_rst_n, cmp_ready,
        op_code[0], op_code[1], op_src_a[0] and 33 more

The flow has no port-buffering step, so inputs that feed logic directly, not a flop alone, have no
buffer. It stands in signoff/pending until the flow buffers its ports.

clocks failed on the port registers, as the tree's spread led us to expect::

   fail port_skew/func/SS/clk: 0.05161 ns (at most 0.04545), u_completion.entry_id[3]/CLK at 0.3602,
        mean 0.3086; 30 of 1165 port registers over

It stands in signoff/pending, and the tree rework of run 5's record is its fix.

structure first failed on the register port's unused width (reg_rdata[31:16] constant, reg_wdata[31:1]
unread), which is the register map, not a fault. Those bits are now listed under [[allow]] with their
reason, and the check passes.

Gate-level simulation of the final netlist, equivalence, crossings, power and IR drop were not
run on this database before the session ended. ``flow/views.tcl`` was run once on it for TT and wrote
the abstract LEF, netlist, SDC, SPEF and Liberty model; SS and FF were not run. The project's own
checks on it: SLVT share 16.95% of 71,218 cells (``scripts/vt_share.py`` on 13_final.v), scan shift
through all 16 chains passes, and the floorplan check passes at 51.0% utilization without fill.

Picture of this placement: ``run3_placed.png``.
