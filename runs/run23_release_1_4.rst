==============================================================
Run 23: release 1.4, the store latency after a returned row
==============================================================

Run 23 lays out the RTL of f41c0f1, which mends the store latency of release 1.3. It is a
clean clone of f41c0f1 with an empty build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` at 8 threads, from 15:24. During placement 3c125bf was pulled into
the clone; it changes the bench and the documents only, so no stage of the flow ran again,
and the sign-off judged 3c125bf's bench. The later commits change documents and records only.
The flow ran once, with no trial and no second pass.

The fault
---------

Release 1.3's store port stalls the unit at the swap that brings a refused row back (edge
R+1 for a refusal at R) and again at the edge at which that row transfers (R+2), although
st_ready was high at R+1. op_ready is not lowered by a store stall, so a STORE can be
registered at R+2, and the stall then holds its first access for a cycle: row 0 reached the
pins at E+6 for an accumulator and E+4 for a register tile with st_ready high from E-1.

The stall at R+2 cannot be dropped within the store port. At R+2 the port does not know
whether the returned row transfers, since st_ready reaches only ready_seen and st_valid. For
a STORE registered at R+2 to keep its latency, the next row must enter O at R+2. If the
returned row is then refused again, that next row either is offered, and becomes a second
row passing the returned one (the store order), or is not, and st_valid falls after a
refusal (the handshake rule that the bench asserts); and a row left unseen in O costs a
cycle on the pins that no later stall can absorb while st_ready stays high.

A trial of the other choice, not committed, let the next row enter O behind a returned row
and offered it only if the returned row transferred at that edge, with the unit stalled and
op_ready held low only after a second refusal. With release 1.3's bench it failed six of the
twelve runs: five on the assertion that st_valid stays high after a refused row (random seeds
1 and 2, core_reset, cfg_reset, store_order) and stalls on an unexpected store row (tile 5,
row 15). It was dropped for the mend below.

The RTL mend
------------

- Sequencer: op_ready's next state takes ``store_hold``, the store port's swap, so op_ready is
  low at the edge after a swap (hold d of the specification's Issue and sequencing section).
  No operation is registered at the one edge at which a held row may stall the unit although
  st_ready was high at the edge before. Every other stall falls on an edge after a refusal.
- Store port: ``held`` is cleared by the next row that enters O and read only while st_valid
  is high. st_ready now reaches only ready_seen and st_valid; release 1.3's held also took
  st_ready.

The store port's behaviour on the pins is release 1.3's. Synthesis gave 60,023 cells, 57,113
of them logic cells (release 1.3: 59,757 and 56,827).

The bench's stalls run ends with the new latency cases: a register tile STORE with each of
its 16 rows refused once, then an illegal LOAD, an accumulator ZERO or nothing, then a STORE
of an accumulator or of a register tile, with row 0 of the second STORE required at exactly
E+5 or E+3 wherever st_ready was high from its E-1 (Verilator):

===============================  ==================================================================
RTL                              stalls run
===============================  ==================================================================
cd21579 (release 1.3)            fails: STORE 44 of tile 8 registered at edge 16832: 0 rows at the
                                 pins by edge 16837, expected 1
cd21579, register tile pass      fails: STORE of tile 2 registered at edge 1864 after row 11 of
only                             tile 1 was refused at edge 1862 (illegal LOAD between): row 0
                                 rose at edge 1868, expected 1867
f41c0f1                          passes: 35 accumulator and 35 register tile STOREs checked, 3
                                 and 3 of them registered within three edges of the refusal
===============================  ==================================================================

The other 13 cases of each pass had a refusal at or after the second STORE's edge E-1, where
the rule does not apply. The other eleven runs and their checks are unchanged and pass.

The flow
--------

==============================================  ===========================================
stage                                           result
==============================================  ===========================================
clock tree                                      1,043 hold cells
global route                                    no overflow; 40 gcells at 100%, 2,148 above
                                                90%; 197 hold cells; setup -31.4 ps
detailed route                                  27 minutes, 0 markers, peak 22.6 GB
ECO stage                                       setup +3.9 to +10.4 ps at SS with 16 Vt swaps
                                                (three batches), hold +6.8 ps at FF; no hold,
                                                power or slew change, no leaf moved, no net
                                                routed again
==============================================  ===========================================

The ECO stage's power swaps did not run (the worst slack was below their 14 ps margin).

Sign-off
--------

``SIGNOFF PASS tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, at 16:53, 1 hour 29 minutes after the start. ``record`` wrote its 14 figures to
``runs/signoff.csv``.

- ``slack``: setup +10.4 ps at SS, +102.8 at TT, +150.8 at FF (output paths included); hold
  +6.8 ps at FF, +15.7 at TT, +24.4 at SS; shift mode setup +386.2 ps at SS. st_ready to the
  st_valid flop +123.7 ps at SS within the 590 ps budget.
- ``ir``: VDD 12.5 mV (1.78%), VSS 13.2 mV (1.89%), both at ``clktrunk_tap_2_0``.
- ``electrical``: no pin over a limit, worst slew 0.293 ns at FF.
- ``goals``: 101.69 mW at TT on the workload (goal 102); banks 69.00 mW, clock network 4.30 mW.
- ``clocks``: port register skew 27.4 ps at SS (at most 45.5); mean clk arrival 216.2 ps at SS,
  170.7 at TT, 146.3 at FF; clock pin slew 54.1 ps at TT (at most 60).
- ``size``: 57,113 logic cells (at most 75,000). ``bench``, ``gatesim``: all twelve runs, on the
  synthesized and the final netlist from four starts each. ``mutants``: 30 of 30 and 20 of 20,
  one of the first proved equivalent. ``coverage``: 474 of 474 lines, 186 of 186 branches.
- ``equiv``: 6,986 registers; ``rtl``: 7,019 registers against the RTL. ``routing``: 0
  violations, 391,939 um of signal wire, none above M7.

The project's checks in ``make signoff`` passed: the abstract equals release 1.1's
(``ABSTRACT PASS``, 1,189 pins), four-state (44 samples), SLVT 19.50% of 64,959 cells, the
floorplan, scan shift (16 chains, 6,986 flops), the spare listing (38 groups, the farthest core
point 23.78 um from a group), and the targets (``TARGETS OPEN: clk_mean_arrival_ps
clk_group_distance_ps gr_hot_gcells``):

==============================  ======  =========  =========
target                          limit   run 23     run 22
==============================  ======  =========  =========
mean clk arrival (SS)           200     216.2 ps   215.9 ps
clk levels from the pin         9       7          7
worst clk group from the mean   15      28.6 ps    30.7 ps
hold cells                      1,850   1,240      1,563
full gcells at global route     100     40         74
gcells above 90%                1,300   2,148      2,647
==============================  ======  =========  =========

Hold cells by class in the final database: port inputs 539, load input rows 0, bank inputs
216, operand 5, scan links 80, other 400. The worst group is operand column 0's gate
``u_operand.g_column[0].u_gate.u_icg_1``. The accumulator loop: launch 228.4 ps, capture
197.9 ps, slack +35.3 ps.
