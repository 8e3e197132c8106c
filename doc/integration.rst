=================
Integration notes
=================

Rewarewa-TMU is delivered as one flat ASAP7 hard macro per core. Its long south edge faces
the core's L1 data path, the west edge faces the core's issue logic and the east edge the
configuration bus. The ports, handshakes and pin order are in the Interface description,
and the sizes and budgets behind them in the specification. The block is at release 1.4,
which mends the store latency of release 1.3 in a new layout with the same pins and outline.
The next sections give what changed for the top against release 1.3, release 1.2, release 1.1
and release 1.0. The figures after them are release 1.2's, from run 21 (commit cb7eef4) and
its views, unless a line names another.


Release 1.4
===========

Release 1.4 has release 1.3's pins, pin order, outline and register map, and a new layout of
the mended RTL (run 23, commit f41c0f1). The top takes it in place of release 1.3 with the new
timing views, SPEF, netlist and GDS. ``make signoff`` compared its LEF with release 1.1's: the
size and the 1,189 pins' layers and shapes are equal.

Issue (core)
   op_ready can fall for one edge without a transfer: it is low at each edge at which a
   refused store row comes back on the south pins after another row was offered in its
   place. The unit stalls at that edge, and no operation is registered there. The issue
   logic must hold op_valid until the transfer and must not count on op_ready staying high.

Store (L1)
   The rows on the pins and their order are release 1.3's. A STORE registered at edge E with
   st_ready high at every edge from E-1 has row 0 on the pins at E+3 for a register tile and
   E+5 for an accumulator, whatever was refused before E-1; in release 1.3 a STORE registered
   at the edge after a swap came a cycle later. st_ready reaches only its registered copy and
   the st_valid flop.

Clock insertion and port arcs
   clk's registers are clocked 0.3 ps later at SS than in release 1.3 (216.2 ps against
   215.9 ps mean), 0.4 ps at TT and 0.3 ps at FF; cfg_clk's 1.8 ps earlier at SS (136.8 ps).
   The port registers lie within 27.4 ps of the mean arrival at SS (release 1.3: 17.7 ps).
   The arcs that changed most are the load port's valid and the store data's clock-to-output.
   At SS, 4 fF, the largest of rise and fall, from run 23's views (release 1.3's figures as
   given in its section below):

   ============  =======  ===============  ===========  ===========
   pin           clock    arc (ps)         release 1.3  release 1.4
   ============  =======  ===============  ===========  ===========
   ld_data[0]    clk      hold             107.5        106.6
   ld_data[0]    clk      setup            -21.6        -20.9
   ld_data[511]  clk      hold             104.3        97.8
   ld_valid      clk      hold             135.0        59.1
   ld_valid      clk      setup            -65.9        24.7
   op_code[0]    clk      hold             116.5        117.0
   op_code[0]    clk      setup            146.8        164.9
   scan_in[0]    clk      hold             100.4        99.9
   reg_wdata[0]  cfg_clk  hold             42.6         36.8
   st_data[0]    clk      clock-to-output  421.8        347.4
   cmp_valid     clk      clock-to-output  483.9        509.4
   reg_rdata[0]  cfg_clk  clock-to-output  249.8        252.6
   ============  =======  ===============  ===========  ===========

   At FF, in the early view, the largest of rise and fall, the input hold on clk is at most
   112.4 ps (st_ready) and at least 67.6 ps (scan_in[12]); ld_data[0] needs 93.7 ps.
   op_ready's clock-to-output is 401.4 ps at SS, 4 fF. Sign-off timed every port against the
   Interface description's budgets in run 23 and passed. The views were checked against the
   final database (``make views``): the Liberty within 1.05 ps of the block's paths at SS,
   0.67 at TT and 0.45 at FF. No arc-by-arc comparison by ``scripts/compare_views.py`` was
   made, since run 22's views were not kept on this machine.


Release 1.3
===========

Release 1.3 has release 1.2's pins, pin order, outline and register map, and a new layout of
the mended RTL (run 22). The top takes it in place of release 1.2 with the new timing views,
SPEF, netlist and GDS. ``make signoff`` compared its LEF with release 1.1's, which release 1.2
also equals: the size and the 1,189 pins' layers and shapes are equal.

Store (L1)
   At most one later row transfers ahead of a refused row, and a row never transfers ahead
   of the row of an earlier STORE with the same st_tile and st_row. An L1 that places rows
   by their tags keeps every STORE's data, whatever operations come between STOREs. A
   refused row that comes back stays on the pins until it transfers, apart from trading
   places for a cycle with the row beside it while both are refused, and the unit stalls
   meanwhile, so a slow st_ready now holds back DOTs and ZEROs behind a STORE.

Register port
   A core reset no longer disturbs the status copy loop. During it STATUS reads the old
   shadow until STATUS.core_reset sets, then 0x0000_0006 (0x0000_0002 while MODE.enable is
   0), and a count read within 23 ns of its clear's acknowledge returns the old count after
   any core reset. After a configuration reset the first copy holds a capture made after the
   reset, one round later than before. A register request first sampled at edge 3 after
   cfg_rst_n falls or later has no effect until the port opens, and one held through the
   reset is performed once.

Clock insertion and port arcs
   clk's registers are clocked 2.1 ps later at SS than in release 1.2 (215.9 ps against
   213.8 ps mean), 1.7 ps at TT and 1.5 ps at FF; cfg_clk's 4.7 ps earlier at SS (138.6 ps).
   The port registers lie within 17.7 ps of the mean arrival at SS. The arcs that changed
   most are in the load port's valid and the west inputs, whose paths in the new placement
   carry fewer hold cells. At SS, 4 fF, the largest of rise and fall:

   ============  =======  ===============  ===========  ===========
   pin           clock    arc (ps)         release 1.2  release 1.3
   ============  =======  ===============  ===========  ===========
   ld_data[0]    clk      hold             107.4        107.5
   ld_data[0]    clk      setup            -19.1        -21.6
   ld_data[511]  clk      hold             96.3         104.3
   ld_valid      clk      hold             47.8         135.0
   ld_valid      clk      setup            35.7         -65.9
   op_code[0]    clk      hold             109.6        116.5
   op_code[0]    clk      setup            210.8        146.8
   scan_in[0]    clk      hold             95.3         100.4
   reg_wdata[0]  cfg_clk  hold             50.4         42.6
   st_data[0]    clk      clock-to-output  402.4        421.8
   cmp_valid     clk      clock-to-output  478.5        483.9
   reg_rdata[0]  cfg_clk  clock-to-output  294.0        249.8
   ============  =======  ===============  ===========  ===========

   At FF, in the early view, the input hold on clk is at most 115.7 ps (st_ready) and at least
   51.9 ps (op_valid); ld_data[0] needs 94.3 ps. Sign-off timed every port against the
   Interface description's budgets in run 22 and passed. A top that holds ld_valid to release
   1.2's hold must take release 1.3's views. The release 1.2 figures are those of run 21's
   views as given in the next section; no arc-by-arc comparison by
   ``scripts/compare_views.py`` was made, since run 21's views were not kept on this machine.


Release 1.2
===========

Release 1.2 is a new layout of release 1.1's function: the same RTL, register map and port
behaviour, the same pins, pin order and outline, and a new clock tree, power grid, placement
and routing with spare cells. The top takes it in place of release 1.1 with the new timing
views, SPEF, netlist and GDS; the LEF does not change.

Abstract
   ``make signoff`` compares the built LEF with release 1.1's (``tests/cases/tmu_1_1.lef``,
   written by release 1.1's ``make views``): the size and every one of the 1,189 pins' layer and
   shape are equal (run 21). The block's obstructions and supply pins are as before.

Clock insertion
   clk's registers are clocked 93.5 ps earlier at SS than in release 1.1 (213.8 ps against
   307.3 ps mean), 61.0 ps at TT and 41.9 ps at FF; cfg_clk's by 2 ps. The timing views carry
   the new insertion in every arc, so a top whose clock tree was balanced to the block's clk
   pin with release 1.1's views must be balanced again with release 1.2's. The port registers
   lie within 26.9 ps of the mean arrival at SS (release 1.1: 15.5 ps), inside the 45.5 ps
   that the port budgets allow.

Port arcs and input hold
   With the earlier clock, the inputs on clk need less hold and more setup, and the outputs
   come earlier. At SS, 4 fF, the largest of rise and fall:

   ============  =======  ===============  ===========  ===========
   pin           clock    arc (ps)         release 1.1  release 1.2
   ============  =======  ===============  ===========  ===========
   ld_data[0]    clk      hold             180.5        107.4
   ld_data[0]    clk      setup            -92.2        -19.1
   ld_data[511]  clk      hold             203.3        96.3
   ld_valid      clk      hold             205.0        47.8
   ld_valid      clk      setup            -123.8       35.7
   op_code[0]    clk      hold             186.4        109.6
   op_code[0]    clk      setup            51.7         210.8
   scan_in[0]    clk      hold             194.0        95.3
   reg_wdata[0]  cfg_clk  hold             55.6         50.4
   st_data[0]    clk      clock-to-output  469.8        402.4
   cmp_valid     clk      clock-to-output  583.2        478.5
   reg_rdata[0]  cfg_clk  clock-to-output  258.8        294.0
   ============  =======  ===============  ===========  ===========

   At FF, the input hold on clk is at most 107.9 ps (scan_in[5]) and at least 39.7 ps
   (op_valid); ld_data[0] needs 93.0 ps against release 1.1's 137.6. Setup rose by more than
   the insertion on some west inputs (op_code[0] by 159.1 ps at SS), whose paths in the new
   placement are longer; the largest setup on clk is op_valid's, 223.8 ps at SS. Sign-off
   timed every port against the Interface description's budgets in run 21 and passed. The
   release 1.1 figures are those of run 13's views as its integration notes gave them; no
   comparison of every arc by ``scripts/compare_views.py`` against release 1.1's views was
   made, since run 13's views were not kept on this machine.

Inside the block
   The scan chains are restitched by clock leaf after the tree, so their flops and order
   differ from release 1.1's; chains 0 to 14 hold 459 or 460 flops and chain 15 on cfg_clk 85,
   and the chain list in the views gives each chain's ends. 798 spare cells in 38 groups
   (``scripts/list_spares.py``, ``doc/eco.rst``) have their inputs tied, are on no scan chain,
   and are in the netlist and GDS. The power at TT on the workload falls from 104.9 to 101.67
   mW.


Release 1.1
===========

Register map
   A write to ERR_OP (0x08), ERR_TAG (0x0C) or ERR_REPEAT (0x10) clears that count, and its
   data is ignored. Before release 1.1 such a write was acknowledged and ignored. A read
   shows the cleared count once the delay given in the specification (section Registers)
   has passed. Software that wrote to these addresses expecting no effect must change.

Pins, abstract and port timing
   No pin was added, removed or moved: release 1.1's abstract has the same 1,189 pins with the
   same shapes, and the same size, as release 1.0's, and port capacitances changed by at most
   0.05 fF (cfg_clk). The ECO kept ports, pins, pin order and outline, and sign-off's frozen
   check held them. Figures from ``scripts/compare_views.py build/views-1.0 build/views`` and
   the same Liberty tables, on run 13's views of both releases.

   The register port's inputs now feed the clear logic, so their own arcs moved. At SS,
   reg_req's setup rose from 110.3 to 218.8 ps and reg_write's from 100.6 to 199.4 ps, and
   reg_addr's hold by up to 53.9 ps (reg_addr[4], from -59.2 to -5.3 ps); at FF, reg_addr[4]
   now needs 11.4 ps of hold where it needed -16.5. The port's worst figures hardly moved: the
   largest setup on cfg_clk is reg_addr[1]'s, 328.3 ps at SS (release 1.0: 334.2), and the
   largest hold reg_req's, 63.3 ps at SS and 50.5 at FF (64.2 and 50.8), within the budgets
   of the Interface description. Clock-to-output on clk moved by -3.7 to +8.5 ps at SS
   (median +0.6 ps, 119 of 7,644 table values by more than 1 ps, scan_out[7] the most), -2.3
   to +5.9 ps at TT and -1.6 to +4.2 ps at FF; on cfg_clk by at most +5.5 ps (reg_ack). A
   top that budgeted release 1.0's views to the picosecond should rerun its timing with
   release 1.1's.

Inside the block
   Ten flops were added, and three scan chains are longer: chain 8 by one flop (461),
   chain 10 by three (463) and chain 15 on cfg_clk by six (85). The chain list in the views
   gives every chain's length and ends, and the ends did not change. Release 1.1's tables
   were from run 13; the tables below are release 1.2's.


Outline and placement
=====================

The outline is frozen: the die is 203.958 x 128.25 um (26,157.6 um2), long edge south, and
the core is 201.798 x 126.09 um, 1.08 um inside the die on every side, so the block's own cells keep
1.08 um from its edge. The block was built and checked unrotated (R0), and no other
orientation was checked.

=====  =====  ================================================  =====
edge   pins   contents                                          layer
=====  =====  ================================================  =====
south  1,044  load and store rows, tags and handshakes          M5
west   64     issue and completion, scan_en, scan_in, scan_out  M4
east   77     register port, cfg_clk and cfg_rst_n              M4
north  2      rst_n and clk, near the middle                    M5
=====  =====  ================================================  =====

The position of every pin is in the Pin order document, generated from the layout. The
abstract LEF that ``make views`` writes is the one to plan around.

Keep-outs:

- No top-level wire or cell may enter the outline on M1 to M8. The abstract blocks those
  layers over the whole block.
- On M9 the abstract blocks everything but the block's supply pins, with 1.0 um of
  clearance around them. The top's M9 supply straps may run over those pins (next
  section), and no top-level signal may use M9 over the block.
- The pins sit on the die edge, so the top's wires reach them from outside the outline.


Layers and supplies
===================

======  ===============================================================
layers  use inside the block
======  ===============================================================
M1, M2  cell rails (VDD, VSS) and signals
M2-M7   signal routing; clock routing on M4 to M7
M5-M7   supply straps for the rows (M5 and M6 at 5.4 um, M7 at 10.8 um; half the
        M6 over the tile banks and an M7 pair more over each accumulator bank)
M8, M9  supply only: 1.6 um straps at a 10.8 um pitch, offset 4.0 um
======  ===============================================================

VDD and VSS are the block's M9 straps, which are its supply pins in the LEF (19 shapes per
rail, 1.6 um wide at a 10.8 um pitch). The chip's grid connects to them with M9 straps of
the same pitch and offset laid over them, and makes no other supply connection.

The static IR drop inside the block is 1.61% on VDD (11.2 mV of 0.7 V) and 1.63% on
VSS (11.4 mV), with the M9 pins held at the ideal supply (release 1.1: 1.71% and 1.65%). This is the block's share of the chip's
budget, because drops add across levels: the drop of the chip's grid down to the block's
M9 comes on top, so the chip must keep its own share within what remains of its limit. The
drop was computed with the cell activity of the workload run and 3 mW for each tile bank and
4 mW for each accumulator bank, since the banks' views carry no power.


Clocks
======

clk is the core clock at 909 ps (1.1 GHz) and cfg_clk the configuration clock at 5 ns.
They are asynchronous to each other, and every crossing between them is synchronized
inside the block. The block has its own clock tree from each clock pin. The chip's tree
must treat the clk pin as a sink with the insertion delay below, so that the core's side of
each port path sees the budget of the Interface description. The Liberty views carry the
same insertion in their arcs.

===================================  ========  ========  ========
mean clock arrival at the registers  SS        TT        FF
===================================  ========  ========  ========
clk                                  213.8 ps  168.6 ps  144.5 ps
clk, release 1.1                     307.3 ps  229.6 ps  186.4 ps
cfg_clk                              143.3 ps  104.8 ps  83.1 ps
cfg_clk, release 1.1                 145.4 ps  106.8 ps  85.7 ps
===================================  ========  ========  ========

The registers on port paths lie within 26.9 ps of clk's mean arrival at every corner
(release 1.1: 15.5 ps), within the 45.5 ps that the port budgets allow.
In scan shift both clocks run at 10 ns (100 MHz) with scan_en high.


Port timing
===========

The Liberty views (``tmu_SS.lib``, ``tmu_TT.lib``, ``tmu_FF.lib``) give the setup and hold of
every input and the clock-to-output of every output against clk or cfg_clk at the pin, with
the block's clock insertion in them. They were written from constraints without a driving
cell, so the top's own drivers count once. Setup is taken with the late data path and the
early capture clock, and hold with the early data path and the late capture clock. Some
arcs of the release's views at 4 fF, the largest of rise and fall (the setup and hold of an
input are counted from the clock edge at the clk pin, so a negative setup lets data arrive
after that edge; release 1.2's views, run 21; section Release 1.2 compares them with release
1.1's):

============  =======  ===============  ======  ======  =====
pin           clock    arc (ps)         SS      TT      FF
============  =======  ===============  ======  ======  =====
ld_data[0]    clk      hold             107.4   96.3    93.0
ld_data[0]    clk      setup            -19.1   -39.7   -51.0
ld_data[511]  clk      hold             96.3    88.1    86.5
ld_data[511]  clk      setup            -9.6    -33.1   -44.9
ld_valid      clk      hold             47.8    64.0    72.4
ld_valid      clk      setup            35.7    -3.7    -24.4
op_code[0]    clk      hold             109.6   97.8    94.1
op_code[0]    clk      setup            210.8   138.2   96.9
reg_wdata[0]  cfg_clk  hold             50.4    43.8    38.2
reg_wdata[0]  cfg_clk  setup            35.8    15.5    7.8
scan_in[0]    clk      hold             95.3    89.1    89.1
scan_in[0]    clk      setup            -9.0    -31.6   -41.6
cmp_valid     clk      clock-to-output  478.5   350.3   278.6
op_ready      clk      clock-to-output  409.0   307.4   253.1
reg_rdata[0]  cfg_clk  clock-to-output  294.0   205.5   155.1
st_data[0]    clk      clock-to-output  402.4   296.3   239.3
st_data[511]  clk      clock-to-output  448.1   330.1   266.4
============  =======  ===============  ======  ======  =====

Release 1.0's views as handed off carried one clock-to-output per arc, the late one, so a top
that reads them for hold takes the outputs about 68 ps late at SS (st_data[0] rising at 4 fF
in release 1.1: 469.8 ps late, 401.7 ps early). ``make views`` also writes an early view for
each corner (``tmu_SS_early.lib`` and so on) with the earliest clock-to-output, and the
hand-offs of releases 1.1 and 1.2 include them (checked in runs 13 and 21: no pin differs from
the late view in more than clock-to-output), to be read with
``read_liberty -min`` beside the late view's ``read_liberty -max``. The pair holds only with
propagated clocks at the top. rst_n and cfg_rst_n carry setup arcs from their 450 ps
maximum delay, and the top must not time them, since both resets are asynchronous.

The block is timed with a BUFx4_ASAP7_75t_L driving each input pin and 4 fF on every pin.
Every input pin drives one buffer beside it and every output is driven by one, so a top
that keeps within these values keeps the block's timing.


What the neighbours must do
===========================

Issue and completion (core)
   Hold op_valid and the operation fields from the cycle op_valid rises until the
   transfer. op_valid, op_code, op_tile and cmp_ready pass through logic into op_ready's
   next state, so the core must drive them within the 410 ps budget like the other west
   inputs. Take completions in order by cmp_id. cmp_ready may stay low for any time, and
   op_ready then stays low once all completion entries are reserved. op_ready can fall for
   one edge without a transfer when a refused store row comes back on the south pins, so
   the issue logic must wait for the transfer and not count on op_ready staying high.

Load (L1)
   Send exactly 16 rows for each LOAD with op_tile below 10, in the order of the LOADs, each
   tagged with the LOAD's tile and its row number. Send none for a LOAD with op_tile 10 or
   more, which is illegal and takes no row. Rows of a tile may come in any order. Raise
   ld_valid without waiting for ld_ready and hold the row until it transfers, because
   ld_ready is high only for single cycles at the end of a LOAD.

Store (L1)
   Place rows by st_tile and st_row. After a refusal the next row can transfer ahead of
   the refused row, which comes back within two cycles and then stays until it is taken,
   apart from trading places with the row beside it while both are refused. st_ready may
   be low for any time and may depend on st_valid, but it must not wait for a load row to
   transfer, because a LOAD takes no row while a row of an earlier STORE is still in the
   store path.

Register port (configuration bus)
   Follow the request and acknowledge protocol on cfg_clk, with 2.5 ns of the 5 ns period
   on each side.


Resets
======

rst_n and cfg_rst_n are asynchronous at the pins and synchronized inside. Each must stay
low for at least four cycles of its clock with the clock running, because the resets are
synchronous.

- A core reset alone (rst_n) drops op_ready, ld_ready, st_valid and cmp_valid to 0 from the
  third edge of clk after the fall. It aborts every operation without a completion and
  leaves the tile contents undefined, so the core must drop the op_ids it has outstanding
  and load or zero the tiles again. The register port keeps working. After the rise, the
  first transfer on the core's ports can complete at the fifth edge of clk.
- A configuration reset alone (cfg_rst_n) drops reg_ack from the third edge of cfg_clk,
  returns MODE and the other registers to their reset values and leaves running operations
  alone. The first register request after the rise is acknowledged from the fifth edge of
  cfg_clk on.

The edge counts and the state of each output after a reset are in the Interface
description, section Reset behaviour at the ports.


Scan
====

Every flop is on one of 16 chains, and the chains are stitched by location and then
restitched after the clock tree so that neighbours in a chain share a clock leaf.

=======  =======  ==========  =============================
chains   clock    length      ports
=======  =======  ==========  =============================
0 to 14  clk      459 to 460  scan_in[0:14], scan_out[0:14]
15       cfg_clk  85          scan_in[15], scan_out[15]
=======  =======  ==========  =============================

scan_en must be 0 in functional mode. In shift mode it is 1, both clocks run at 100 MHz, and
each chain shifts from its scan_in bit to its scan_out bit. The scan flops have only an
inverted output, so each flop passes its bit on inverted, and a chain of odd length
delivers its bits inverted. The chain list written with the netlist (``scan_chains.txt``)
gives each chain's clock, length, and first and last flop. The shift SDC
(``tmu_shift.sdc``) times the chains with 5 ns of the period on each side at the ports.


Power
=====

At TT on the workload the block draws 101.67 mW (release 1.1: 104.9 mW), 68.97 mW of it in
the banks, 4.48 mW in the clock network and 1.44 mW as leakage. SLVT cells are 19.12% of the
final netlist's 64,711 cells, 798 of which are spare cells with their inputs tied. The
bank power, and every figure that rests on the banks' timing, are estimates, because the
banks have typical views only: their arcs carry a 10% derate at every corner, twice the
cells', and their power is the 3 and 4 mW given above.


Hand-off views
==============

``make signoff`` builds and signs off the block, and ``make views`` then writes into
``build/views``:

- GDS of the final layout with fill (``tmu.gds``)
- abstract LEF with the outline, every pin on its edge and layer, the M9 supply pins and
  obstructions on every layer the block uses (``tmu.lef``)
- Liberty at SS, TT and FF (``tmu_SS.lib``, ``tmu_TT.lib``, ``tmu_FF.lib``), and after the
  release an early view beside each
- the final netlist with its scan chains, and the chain list (``tmu.v``, ``scan_chains.txt``)
- SPEF at SS, TT and FF (the kit has one set of extraction rules, so the three are the
  same extraction)
- SDC for the func and shift modes (``tmu_func.sdc``, ``tmu_shift.sdc``)

Each view is checked against the final database once it is written, and the figures are in
``build/views/check.txt``.


What was not checked
====================

- The banks are black boxes: their GDS is empty and their Liberty is typical-only, so DRC
  and LVS take them as their LEF pins, and their timing and power are estimates.
- The kit has no antenna rules, so no antenna check was made.
- The sign-off DRC deck ran on a sample of 55 of the die's 273 windows, and markers of
  rules that stock blocks break too were not judged.
- Power comes from a simulation without cell delays, so glitch power is left out.
- The IR drop is static, with the M9 pins at the ideal supply. Dynamic drop was not
  computed.
- Flat timing with the chip was not run. Hold inside a block has been seen to read a few
  picoseconds worse in flat timing than alone, so the block keeps 11.8 ps of hold at FF (run 21).
