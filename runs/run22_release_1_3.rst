================================================================
Run 22: release 1.3, the store, snapshot and register port mends
================================================================

Run 22 lays out the RTL of aafbbf8, which mends three faults seen at the ports of release 1.2:
a later STORE's row could transfer ahead of a refused row with the same st_tile and st_row, a
core reset loaded the status hold register outside the copy handshake, and a register access
at the first edge of a configuration reset acted without an acknowledge. It began as a clean
clone of aafbbf8 with an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
at 8 threads, from 02:44. The ECO stage was then changed four times (87f9b14 to e30ca30), each
change pulled into the clone and ``make signoff`` run again. The stamps hash each stage's
inputs, so only the ECO stage and the stages after it ran again; the RTL, constraints and
every earlier stage are those of the first pass.

The RTL mends
-------------

- Store port: a refused row that a swap brings back stays on the pins, and stalls the unit,
  until it transfers (flop ``held``), so at most one later row transfers ahead of it.
- Snapshot: the acknowledge follows the synchronized request through a core reset, and the
  hold register and the clear bits it carries have no reset, so the hold register changes
  only at a capture that answers a request toggle. The register port's first match after a
  configuration reset only toggles the request (flop ``round_open``).
- Register port: ``answer`` is held off while port_reset is high.

Synthesis gave 59,757 cells, 56,827 of them logic cells (release 1.2: 60,273 and 57,370);
sign-off's ``size`` now allows 75,000 logic cells.

The bench's three new runs fail on 70c5a15's RTL and pass on aafbbf8's (Verilator):

==============  ====================================================================
run             first failure on 70c5a15
==============  ====================================================================
store_order     2 later rows transferred ahead of refused row 1 of tile 1 (edge 365);
                with the register tile cases taken out, the same on row 15 of tile 8
status_reset    STATUS read 2 14.4 ns into a core reset, with MODE.enable 1; with the
                long resets taken out, ERR_OP cleared already in a read 17.5 ns after
                the acknowledge
port_reset      op_ready low at 5 edges before the acknowledge of a MODE write first
                presented at edge 3; with the MODE case taken out, reg_rdata changed
                from 0 to 35 without reg_ack
==============  ====================================================================

First pass
----------

==============================================  ===========================================
stage                                           result
==============================================  ===========================================
clock tree                                      1,401 hold cells
global route                                    no overflow; 74 gcells at 100%, 2,647 above
                                                90%; 162 hold cells; setup -26.3 ps
detailed route                                  25 minutes, 0 markers, 397,460 um of wire,
                                                peak 22.6 GB
ECO stage                                       setup +3.0 to +9.0 ps at SS, hold +2.9 to
                                                +6.4 ps at FF; 28 Vt swaps, 1 hold swap, no
                                                power swap (the worst slack was below 14 ps)
==============================================  ===========================================

Sign-off failed on two checks, and setup missed the stage's 10 ps margin::

    FAIL  electrical   fail slew/func/SS: 21 pins over; worst _100950_/A2 0.3289 ns (at most 0.32)
    FAIL  ir           fail drop/VDD: 2.0167 % (at most 2), 14.1 mV at
                       u_operand.g_column[2].column_clock_1_leaf_2 (129.762, 34.29)
    SIGNOFF FAIL tmu (not signed off): 26 passed; failed: ir, electrical

Power was 101.76 mW at TT without any flop swapped for power, setup +9.0 ps at SS and hold
+6.5 ps at FF.

- Slew: the 21 pins are loads of one placement repair buffer (``place5016``, BUFx10) that
  drives 104 AO21 gates of the store port's output register over 28 um.
- Drop: the hottest nodes lie on the VDD rail between rows 122 and 123, in a 7 um row
  (x 123.7 to 130.7 um) between two tile banks, fed from its west end. At its east end
  ``clktrunk_tap_2_0`` (BUFx24) sits in row 122 and a BUFx24 leaf of operand column 2 in row
  123 over the same sites. The drop along the rail rose from 6.1 mV at x 124 to 14.1 mV at
  x 130.
- Setup: the worst path (product to cell_sum in column 0, cell 2) had only SLVT data cells
  left to swap, and a 47 ps late launch clock.

ECO stage trials
----------------

Each trial ran the ECO stage on the first pass's routed database (``11_droute.odb``).

======  =============================================  ============  ==========  =========
trial   change                                         setup SS      hold FF     drop
======  =============================================  ============  ==========  =========
first   (stage of aafbbf8)                             +9.0          +6.5        14.1 mV
b       launch flops in the Vt step, slew sizing and   -1.2          -5.1        not run
        a buffer, two gates and two leaves within
        4 um of a tap moved along their rows
c       as b, only the leaf over the tap moved 5 um    +3.3 (stage)  +6.4        not run
        west along its row                                           (stage)
final   as b, the leaf over the tap moved one row up   +10.4         +6.5        12.3 mV
        instead (e30ca30)
======  =============================================  ============  ==========  =========

The first attempt of b stopped in the timer: the hold search of a launch flop ran inside the
loop over the setup paths, and a new path search ends the paths being walked (28baf73). In b,
the Vt step reached +10.3 ps with 39 swaps, among them launch flops, and the slew step sized
``place5016`` to BUFx16f and put 38 of its loads behind a BUFx8, which cleared the stage's 39
slew violations. Moving a gate routes its trunk net again: sign-off's setup fell to -1.2 ps and
hold to -5.1 ps at FF (st_ready to ready_seen). In c, the leaf's later clock at operand column
2 took the stage's setup after routing from +10.3 to +3.3 ps. The final stage moves the leaf
one row up, off the tap's rail, at the same x.

Sign-off
--------

The ECO stage of e30ca30 made 39 Vt swaps for setup (launch flops among them), 1 for hold, no
power swap (the worst slack, +10.3 ps before routing, was below the 14 ps margin), sized
``place5016`` to BUFx16f and put 38 of its loads behind a BUFx8, and moved
``u_operand.g_column[2].column_clock_1_leaf_2`` from y 34.29 to 34.56 um, freeing a BUFx2 and
one flop for the legalizer. 38 nets were routed again, 0 markers, in 22 minutes. The stage's
own figures after routing: setup +10.4 ps at SS, hold +6.4 ps at FF.

``SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. ``record`` wrote its 14 figures to ``runs/signoff.csv``.

- ``slack``: setup +10.4 ps at SS, +112.6 at TT, +144.3 at FF; hold +6.5 ps at FF, +12.9 at TT,
  +19.2 at SS; shift mode setup +385.0 ps at SS.
- ``ir``: VDD 11.6 mV (1.66%) at a flop beside the moved leaf, VSS 12.3 mV (1.76%) at
  ``clktrunk_tap_2_0``.
- ``electrical``: no pin over a limit, worst slew 0.292 ns at SS.
- ``goals``: 101.76 mW at TT on the workload (goal 102); banks 68.97 mW, clock network 4.40 mW.
- ``clocks``: port register skew 17.7 ps at SS; mean clk arrival 215.9 ps at SS, 170.3 at TT,
  146.0 at FF; clock pin slew 48.7 ps at TT.
- ``size``: 56,827 logic cells (at most 75,000). ``bench``, ``gatesim``: all twelve runs.
  ``mutants``: 30 of 30 and 20 of 20, one of each proved equivalent. ``coverage``: 476 of 476
  lines, 187 of 187 branches.

The project's checks in ``make signoff`` passed: the abstract equals release 1.1's
(``ABSTRACT PASS``, 1,189 pins), four-state (44 samples), SLVT 19.86% of 64,887 cells, the
floorplan, scan shift (16 chains, 6,986 flops), the spare listing (38 groups, the farthest core
point 23.86 um from a group), and the targets (``TARGETS OPEN: clk_mean_arrival_ps
clk_group_distance_ps gr_hot_gcells``):

==============================  ======  =========  =========
target                          limit   run 22     run 21
==============================  ======  =========  =========
mean clk arrival (SS)           200     215.9 ps   213.8 ps
clk levels from the pin         9       7          7
worst clk group from the mean   15      30.7 ps    25.6 ps
hold cells                      1,850   1,563      1,116
full gcells at global route     100     74         64
gcells above 90%                1,300   2,647      2,220
==============================  ======  =========  =========

Hold cells by class in the final database: port inputs 537, load input rows 0, bank inputs
614, operand 4, scan links 70, other 338. The worst group is accumulator assembly 2's gate.

Not done: no run of e30ca30 from an empty build folder; the ECO stage's earlier steps and the
flow before it are aafbbf8's, which the content stamps kept.

Views
-----

``make views THREADS=8`` in the same build wrote the SPEF and the late and early Liberty views of
each corner, each in a session of its own, the LEF, the SDC of both modes, GDS, netlist and chain
list, and every view passed its check (``build/views/check.txt``): the Liberty views of SS, TT and
FF against the block's own paths within 1.0 ps, no pin of an early view differing from its late
view in more than clock-to-output, the LEF's 1,189 pins none moved, one extraction for the three
SPEF, the netlist equal to the sign-off netlist (64,897 cells), 16 chains of 6,986 flops and 76
spare flops off them. The port arcs against release 1.2 are in the integration notes.
