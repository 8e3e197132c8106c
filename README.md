# Rewarewa-TMU

Rewarewa-TMU is the INT8 tile matrix unit of one core of a 64-core server CPU, built as one flat
ASAP7 hard macro at 1.1 GHz (909 ps). It holds eight 1 KB register tiles in eight single-port SRAM
banks and two 16x16 INT32 accumulator tiles in two two-port banks. It executes tile load, store and
zero, and a dot product that adds A times B into an accumulator tile, with signed or unsigned INT8
operands. A grid of four K-groups by four columns of dot cells gives one 16x16x64 tile multiply
every 272 cycles. There is one level and no hierarchy, so the flat timing run is the block's own run
and there is no separate flat-timing step.

![Release 1.4, run 23: the final layout](runs/run23_final.png)

Release 1.4 is **signed off**: run 23, a clean clone of f41c0f1 with an empty build folder, gave
`SIGNOFF PASS tmu: 28 passed` from `make signoff THREADS=8 SIGNOFF_ARGS=--record` in 1 hour 29
minutes, with every project check passing and `runs/signoff.csv` renewed: setup +10.4 ps at SS,
hold +6.8 ps at FF, 101.69 mW at TT against the goal of 102, the drop 1.89% at most. It mends the
store latency of release 1.3: after a refused store row came back, a STORE registered at the
edge after the swap reached the pins a cycle late. The sequencer now keeps op_ready low at that
one edge, and a STORE registered with st_ready high from its edge E-1 has row 0 on the pins at
E+3 (register tile) or E+5 (accumulator) whatever was refused before. The layout is new, with
the same pins, pin order and outline. The commits after f41c0f1 change the bench's place of the
new cases (3c125bf, pulled into run 23 before its sign-off), documents and records, and no
input of the flow. Three of the release targets stay open, with their best figures and causes
in `tb/pending`: the mean clk arrival (216.2 ps against 200), the worst clock group (28.6 ps
against 15) and the gcells above 90% at global route (2,148 against 1,300). Releases 1.3
(cd21579, run 22), 1.2 (cb7eef4, run 21), 1.1 (3fac1ae, runs 13 and 15) and 1.0 (f1264f9, run
11) stay signed off. The figures below are run 23's unless named.

The specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst` (the pin
order of every edge in `doc/pin_order.rst`), the design review `doc/design_review.rst`, the
integration notes `doc/integration.rst` and the ECO flow with the spare cells `doc/eco.rst`. Runs
are recorded in `runs/`, with the runs table in `runs/index.rst`.

## Release 1.4

What changed against release 1.3:

- **Issue port** (`rtl/tmu_sequencer.sv`, `rtl/tmu.sv`): op_ready is low at the edge after a store
  swap, the edge at which a refused row comes back on the pins after another row was offered in
  its place. At that edge the returned row stalls the unit although st_ready may have been high
  at the edge before, and a STORE registered there lost a cycle (row 0 at E+6 for an accumulator,
  E+4 for a register tile). Every other store stall falls on an edge after a refusal, so the
  latency rule holds whatever was refused before E-1. op_ready can now fall without a transfer
  at that edge, which the integration notes give to the core.
- **Store port** (`rtl/tmu_store_port.sv`): `held` is cleared by the next row that enters the
  output register and read only while st_valid is high, so st_ready reaches only its registered
  copy and the st_valid flop. The rows on the pins, their order and the stalls are release 1.3's.
- **Bench**: the stalls run ends with the store latency cases (each row of a register tile STORE
  refused once, then an illegal LOAD, a ZERO or nothing, then a STORE of an accumulator or a
  register tile; row 0 at exactly E+5 or E+3). On cd21579's RTL the run fails, on f41c0f1's it
  passes (the messages in run 23's record); sign-off allows twelve runs, so the cases join an
  existing run. The twelve runs and their checks are otherwise as before.
- **Documents**: the specification's Issue and sequencing (hold d), Hazards and Store skid and
  stall sections, the Interface description's Issue port and Store port sections, and the
  integration notes' release 1.4 section; a returned store row is now described as staying on
  the pins apart from trading places for a cycle with the row beside it while both are refused.

| target | limit | release 1.4 (run 23) | release 1.3 (run 22) | source |
|---|---|---|---|---|
| mean clk arrival at the registers, SS | at most 200 ps | 216.2 ps (TT 170.7, FF 146.3) | 215.9 ps | `make report-targets`; signoff `clocks` |
| levels from the clk pin | at most 9 | 7 | 7 | `make report-targets` |
| worst clock-gate group from the mean | at most 15 ps | 28.6 ps (operand column 0's gate) | 30.7 ps | `make report-targets` |
| accumulator loop (reduce_item to running_sum) | recorded | launch 228.4, capture 197.9, slack +35.3 ps | launch 237.0, capture 199.6, slack +20.2 ps | `make report-targets` |
| hold cells: after the tree, at global route, in the ECO stage | at most 1,850 in all | 1,240 (1,043 + 197 + 0) | 1,563 (1,401 + 162 + 0) | `make report-targets` |
| global route | no overflow; at most 100 gcells at 100% and 1,300 above 90% | no overflow; 40 full; 2,148 above 90% | no overflow; 74; 2,647 | `make report-targets` |
| detailed route | time and markers recorded | 27 min, 0 markers | 25 min, 0 markers | flow logs |
| IR drop | at most 2% a rail | VDD 1.78% (12.5 mV), VSS 1.89% (13.2 mV) | VDD 1.66%, VSS 1.76% | signoff `ir` |
| spare cells | groups within 25 um of every point | 798 cells in 38 groups, the farthest core point 23.78 um from a group | 798, 23.86 um | `scripts/list_spares.py` |
| power at TT on the workload | at most 102 mW (goal) | 101.69 mW; clock network 4.30 mW | 101.76 mW | signoff `power`, `goals` |
| setup at SS, hold at FF after the ECO stage | at least +10 and +5 ps | +10.4 ps, +6.8 ps | +10.4, +6.5 ps | signoff `slack` |
| SLVT share of the final netlist | at most 32% | 19.50% of 64,959 cells | 19.86% | `scripts/vt_share.py` |
| abstract | equal to release 1.1's | equal (1,189 pins) | equal | `scripts/check_abstract.py` |

The open targets have the causes given for release 1.2 below; run 23 was not an attempt at them.

## Release 1.3

What changed against release 1.2, each in the specification or the Interface description:

- **Store port** (`rtl/tmu_store_port.sv`): a refused row that a swap brings back stays on the
  pins, and stalls the unit, until it transfers, apart from trading places for a cycle with the
  row beside it while both are refused. At most one later row transfers ahead of a
  refused row, so a row never passes the row of an earlier STORE with the same st_tile and
  st_row, and a regular st_ready pattern starves no row. Before, with st_ready high at every
  second edge, a refused row was offered only at refusing edges while later rows passed it.
- **Status copy loop** (`rtl/tmu_snapshot.sv`, `rtl/tmu_registers.sv`): the acknowledge follows
  the synchronized request through a core reset, and the hold register changes only at a
  capture that answers a request toggle. The first match after a configuration reset only
  starts a round. Before, a core reset forced a capture of zeros (STATUS read enable 0 during
  the reset) and, after a short reset, left three rounds circulating (a count read 17.5 ns after
  its clear's acknowledge returned 0).
- **Register port** (`rtl/tmu_registers.sv`): a request acts only where reg_ack can rise, so
  nothing acts at the first edges of a configuration reset without an acknowledge.
- **Bench**: three runs, `store_order`, `status_reset` and `port_reset`, each failing on
  70c5a15's RTL and passing on the mended one (the messages in run 22's record). The other
  nine runs and their checks are as before.
- **Size**: `signoff/tmu.limits.toml` takes the locked `cells = 50000`, so sign-off's `size`
  allows 75,000 logic cells; synthesis gives 56,827.
- **Documents**: the Interface description gives when ld_ready is high and when it rises after
  a store row or a DOT, op_ready's and reg_ack's edge after a reset, and the store order; the
  integration notes that an illegal LOAD takes no row and that st_ready must not wait for a load
  row; the specification when ERR_TAG and ERR_REPEAT count, when a read is made, and how fresh
  the first copy after a configuration reset is.
- **ECO stage** (`flow/eco.tcl`): the Vt step also takes a path's launch flop from L to SL where
  its paths keep hold; drivers of nets over the slew limit are sized up and the far loads put
  behind a new buffer; a clock leaf over a trunk tap moves one row off the tap's rail. These
  mended run 22's first sign-off, which failed on the drop (14.1 mV where a BUFx24 leaf sat over
  `clktrunk_tap_2_0`, limit 14.0) and on slew (21 loads of one repair buffer), with setup at
  +9.0 ps.

| target | limit | release 1.3 (run 22) | release 1.2 (run 21) | source |
|---|---|---|---|---|
| mean clk arrival at the registers, SS | at most 200 ps | 215.9 ps (TT 170.3, FF 146.0) | 213.8 ps | `make report-targets`; signoff `clocks` |
| levels from the clk pin | at most 9 | 7 | 7 | `make report-targets` |
| worst clock-gate group from the mean | at most 15 ps | 30.7 ps (accumulator assembly 2's gate) | 25.6 ps | `make report-targets` |
| accumulator loop (reduce_item to running_sum) | recorded | launch 237.0, capture 199.6, slack +20.2 ps | launch 228.6, capture 194.9, slack +20.1 ps | `make report-targets` |
| hold cells: after the tree, at global route, in the ECO stage | at most 1,850 in all | 1,563 (1,401 + 162 + 0) | 1,116 (1,017 + 99 + 0) | `make report-targets` |
| global route | no overflow; at most 100 gcells at 100% and 1,300 above 90% | no overflow; 74 full; 2,647 above 90% | no overflow; 64; 2,220 | `make report-targets` |
| detailed route | time and markers recorded | 25 min, 0 markers | 36 min, 0 markers | flow logs |
| IR drop | at most 2% a rail | VDD 1.66% (11.6 mV), VSS 1.76% (12.3 mV) | VDD 1.61%, VSS 1.63% | signoff `ir` |
| spare cells | groups within 25 um of every point | 798 cells in 38 groups, the farthest core point 23.86 um from a group | 798, 23.77 um | `scripts/list_spares.py` |
| power at TT on the workload | at most 102 mW (goal) | 101.76 mW; clock network 4.40 mW | 101.67 mW | signoff `power`, `goals` |
| setup at SS, hold at FF after the ECO stage | at least +10 and +5 ps | +10.4 ps, +6.5 ps | +14.8, +11.8 ps | signoff `slack` |
| SLVT share of the final netlist | at most 32% | 19.86% of 64,887 cells | 19.12% | `scripts/vt_share.py` |
| abstract | equal to release 1.1's | equal (1,189 pins) | equal | `scripts/check_abstract.py` |

The open targets have the causes given for release 1.2 below; run 22 was not an attempt at them.
The power swaps of the ECO stage did not run in run 22 (the worst setup slack was below their
14 ps margin), and power met the goal without them.

## Release 1.2

Release 1.2 is a new layout of release 1.1's function, with the same pins, pin order and outline,
so the core's integration takes it in place of release 1.1 with new timing views. Release 1.1's
two patches are folded into `rtl/`, `model/` and `tb/`; the bench is release 1.1's and equals the
locked one. What changed, each in the specification:

- **Clock tree** (`flow/clock_trunk.tcl`, `flow/clock_balance.tcl`): two root buffers at the clk
  pin, two half buffers a half and a tap at the centre of each region's gates and heads; each clock
  gate cloned by region (at most 80 registers a clone) and placed at the centre of its registers,
  the ungated registers behind head buffers, own leaf buffers of at most 20 registers; the load
  port's input gates on a tap of their own; trunk nets at three times the width on M6 and M7 and
  twice the spacing; each gate or head balanced as its own group. The tree builder builds only
  cfg_clk.
- **Hold**: the kit's delay cells HB1 to HB4 serve hold repair alone; scan chains restitched by
  clock leaf after the tree (`flow/scan_reorder.tcl`).
- **Grid** (`flow/pdn_bands.tcl`): over the tile banks every other M6 pair is taken out, keeping
  the pairs nearest the banks' ends, and between the banks every pair stays; M6 starts 0.27 um
  higher so that a kept pair straddles two gcell rows; one more M7 pair over each accumulator bank, each strap centred on a gcell boundary.
- **Power**: LVT clock leaves (SLVT trunk and taps), and in the ECO stage every flop with 80 ps
  of setup slack at its output and 30 ps at its inputs swapped from L to R in one checked batch
  (`flow/eco.tcl`), back to L where it drives a net over its slew limit.
- **Spare cells** (`flow/spares.tcl`, listed by `scripts/list_spares.py`): 38 groups of 21 cells
  after global placement, within 25 um of every point of the core.
- **Checks in `make signoff`**: the abstract against release 1.1's LEF
  (`scripts/check_abstract.py`, reference `tests/cases/tmu_1_1.lef`), the release targets
  (`make report-targets`: clock insertion and group spread, hold cells by stage and class, gcells
  at global route; `scripts/check_targets.py`), and the spare listing.

Run 21 (`runs/run21_release_1_2.rst`) is the release run: a clean clone of cb7eef4 with an
empty build folder, `make signoff THREADS=8 SIGNOFF_ARGS=--record`, 1 hour 52 minutes on this
machine. Runs 16 to 20 (`runs/`) are the trials and earlier attempts: run 18, the first release
run, failed on the drop under two clock taps and on power (102.47 mW); run 20, with the grid kept
between the banks, LVT clock leaves and flops swapped to R for power, met the power goal
(101.69 mW) and failed on the drop under one tap (15.3 mV, its M6 piece there reaching no M7
strap) and on the slew behind one swapped flop, which cb7eef4 fixed. The target report is `make
report-targets`; each target that three or more attempts missed has a row in `tb/pending` with
its best figure and cause, and the report then says `TARGETS OPEN` rather than failing.

| target (release 1.2) | limit | release 1.2 (run 21) | release 1.1 (run 13) | source |
|---|---|---|---|---|
| mean clk arrival at the registers, SS | at most 200 ps | 213.8 ps (TT 168.6, FF 144.5; run 18: 210.2) | 307.1 ps | `make report-targets`; signoff `clocks` |
| levels from the clk pin | at most 9 | 7 | 12 | `make report-targets` |
| worst clock-gate group from the mean | at most 15 ps | 25.6 ps (tile bank 4's data gate; run 18: 25.0) | 18.8 ps | `make report-targets` |
| accumulator loop (reduce_item to running_sum) | recorded | launch 228.6, capture 194.9, slack +20.1 ps | launch 325.1, capture 278.5, slack +10.1 ps | `make report-targets` |
| hold cells: after the tree, at global route, in the ECO stage | at most 1,850 in all | 1,116 (1,017 + 99 + 0) | 3,694 (3,442 + 252 + 0) | `make report-targets` |
| hold cells by class, final | R10: about 880 on the bank inputs | port inputs 533, load input rows 0, bank inputs 190, operand 3, scan links 69, other 321 | 1,284, 520, 932, 318, 422, 218 | `make report-targets` |
| global route | no overflow; at most 100 gcells at 100% and 1,300 above 90% | no overflow; 64 full; 2,220 above 90% (run 18: 2,094) | 0; 564; 2,556 | `make report-targets` |
| detailed route | time and markers recorded | 36 min, 0 markers | 42 min, 0 markers (release 1.0's route, run 13) | flow logs |
| IR drop | at most 2% a rail | VDD 1.61% (11.2 mV), VSS 1.63% (11.4 mV); by region in run 21's record | VDD 1.71%, VSS 1.65% | signoff `ir` |
| spare cells | groups within 25 um of every point; at least the count clear's cells of each type | 798 cells in 38 groups (1.2%), every type at least the count clear's, the farthest core point 23.77 um from a group | none | `scripts/list_spares.py` in `make signoff` |
| power at TT on the workload | at most 102 mW (goal) | 101.67 mW; clock network 4.48 mW | 104.9 mW; clock network 7.01 mW | signoff `power`, `goals` |
| setup at SS, hold at FF after the ECO stage | at least +10 and +5 ps, both modes, every corner | setup +14.8 ps, hold +11.8 ps | +10.6, +6.2 ps | signoff `slack` |
| SLVT share of the final netlist | at most 32% | 19.12% of 64,711 cells | 19.93% | `scripts/vt_share.py` |
| abstract | size and every pin's layer and shape equal release 1.1's | equal (1,189 pins) | (reference) | `scripts/check_abstract.py` in `make signoff` |
| function | equiv and rtl with no undecided point; locked bench, gate-level simulation, coverage, mutants pass | all pass, none undecided | pass | signoff |

Three targets stay open (`tb/pending`):

- **Mean clk arrival**, 213.8 ps in run 21 and at best 210.2 ps in run 18, against 200 ps (release 1.1:
  307.1). Five cells stand between the pin and a register (root, half buffer, tap, gate or head,
  leaf), 40 to 45 ps each at SS, and the trunk runs 110 um from the mid-north pin to each half's
  centre. The LVT leaves, taken for power from run 20 on, cost about 4 ps.
- **Worst clock group**, 25.6 ps in run 21 and at best 25.0 ps in run 18, against 15 ps (release
  1.1: 18.8).
  The late groups are gates whose registers were folded in from a neighbouring region, with
  leaves whose registers spread over 50 to 71 um; splitting those leaves (run 18's trial) and
  moving late gates up the tree (run 16, t8) made it worse.
- **Gcells above 90%**, 2,220 in run 21 and at best 2,094 in run 18, against 1,300 (release 1.0:
  2,556).
  1,950 of run 18's lie over the banks, where the M6 pairs kept for the drop leave 3 of 7
  tracks in the rows they cover; taking them out raised the tile banks' drop to 13.2 mV (design
  review P4).

## Targets and results

The specification's targets, for release 1.4 (run 23) against release 1.3 (run 22, cd21579).
Timing is at SS (0.63 V, 100 C) with 5% OCV, the locked uncertainty, scan flops and clock gates
in; anything that rests on the SRAMs' typical-only views is an estimate.

| target | specification | release 1.4 (run 23) | release 1.3 (run 22) | source |
|---|---|---|---|---|
| tile multiply (16x16x64) | at most 272 cycles | 272 cycles | 272 cycles | bench run workload; signoff `goals` |
| four sign pairs against the model | bit exact | all pass | all pass | bench run directed |
| store latency | at most 5 cycles | E+3 (register tile), E+5 (accumulator) with st_ready high from E-1, whatever was refused before; exact edges checked on 70 STOREs after a refused row | E+4 and E+6 for a STORE registered at the edge after a swap (fault) | bench assertion, every STORE; bench run stalls |
| store order | a later STORE's row never passes an earlier one with the same tags | at most one later row passes a refused row; asserted in the store_order run | same | bench run store_order |
| dependent operations | no bubble | asserted on every back-to-back pair, pass | same | every bench run |
| count clear | a write to an error count clears it, and only it; the old count within 23 ns | the bench's clear tests, 18 accounting trials, and clears after core resets of 4 to 10 cycles pass | same | bench runs registers, errors and status_reset |
| coverage | 90% lines and branches | 100% (474 of 474) and 100% (186 of 186) | 100% (476 of 476) and 100% (187 of 187) | signoff `coverage`; also in CI |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (one of the first proved equivalent); the 4 hand-made mutants of the count clear caught | 30 of 30, 20 of 20 | signoff `mutants`; `make clear-mutants`; both also in CI |
| gate-level simulation | every run, random and all-ones starts | all twelve runs pass on the synthesized and the final netlist | same | signoff `gatesim` |
| equivalence | final = synthesized = RTL | proved for every output, register (6,986), clock, reset and macro input; 7,019 RTL registers against the RTL | same (6,986 registers) | signoff `equiv`, `rtl` |
| size | about 50,000 cells, columns 2 to 4; sign-off allows 75,000 logic cells | 57,113 cells without buffers and ties (60,023 synthesized), 4 columns; the final netlist holds 64,959 cells with the 798 spare cells | 56,827 cells | signoff `size` |
| clock | 909 ps | setup +10.4 ps at SS, +102.8 at TT, +150.8 at FF; shift mode +386.2 ps | +10.4, +112.6, +144.3; shift +385.0 ps | signoff `slack` |
| hold | no violation | +6.8 ps at FF, +15.7 at TT, +24.4 at SS | +6.5, +12.9, +19.2 ps | signoff `slack` |
| port registers | within 45.5 ps of the mean clock arrival | 27.4 ps at SS; clock pin slew 54.1 ps at TT (limit 60) | 17.7 ps; 48.7 ps | signoff `clocks` |
| slew, capacitance, port buffers | Liberty's limits; a buffer at each port | all pass (worst slew 0.293 ns against 0.32 at FF) | all pass | signoff `electrical` |
| outline | 46% start, 1.6:1, long edge south | die 203.958 x 128.25 um, core 201.798 x 126.09 um, the same as release 1.1; 48.9% final without fill | the same; 49.1% | signoff `placement`, `goals`; `scripts/check_abstract.py` |
| routing | no marker, open or short; signals on M1 to M7 | none; 391,939 um of signal wire, none above M7 | none; 397,468 um | signoff `routing` |
| scan | every flop on a chain of at most about 600 | 16 chains of up to 460 flops, 6,986 flops; shift simulation passes on the final netlist | same | `scripts/check_scan.sh` |
| LVS, DRC | every pin on its net; no marker beyond a stock block's | both pass (SRAMs as black boxes) | both pass | signoff `lvs`, `drc` |
| crossings | every crossing with a listed scheme | 62 crossings under five listed entries, none unlisted | same | signoff `crossings` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each checked | written from run 23 and each checked: Liberty within 1.05 ps of the block's paths at SS, 0.67 at TT and 0.45 at FF, early views differing only in clock-to-output, 1,189 LEF pins none moved, netlist equal to the sign-off netlist (64,969 cells), 16 chains and 76 spare flops off them; compared with release 1.3 in the integration notes | written from run 22 and checked | `make views` |
| sign-off | SIGNOFF PASS | run 23: SIGNOFF PASS, 28 passed; the record wrote `runs/signoff.csv` | run 22: SIGNOFF PASS, 28 passed | `make signoff` |

## Release 1.1

Release 1.1 is commit 3fac1ae, signed off by run 13 (`runs/run13_release_1_1.rst`) and again by
run 15 at that commit (`runs/run15_bench.rst`): `SIGNOFF PASS tmu: 29 passed`, setup +10.6 ps at SS
and hold +6.2 ps at FF. It adds one function to release 1.0: a register-port write to ERR_OP,
ERR_TAG or ERR_REPEAT clears that count and no other, and the data written is ignored. It was made
as a functional ECO on release 1.0's final routed database: 286 cells added, 152 removed, 0 moved,
813 nets routed again (1.19%) by the routing stage, 943 nets whose wiring differs in sign-off's
`frozen` count, 0 markers. `doc/eco.rst` keeps the record of that ECO and of its routing attempts.
It is rebuilt and judged from this repository by

    make release-1.1 THREADS=8

which exports commit 3fac1ae to `build/release-1.1` and runs its `make signoff` there: release
1.0's flow, the ECO stages and `signoff run` on the patched database. Run 16 tried it as a new user would, through its synthesis and the patched copy's synthesis
(`RELEASE_GOAL="synth eco-synth"`, 6 minutes 31 seconds): both netlists equal run 13's apart from
source attributes. On this machine `make release-1.1 RELEASE_GOAL=build/flow/10_groute.odb
THREADS=6` took release 1.0's flow through global route in 37 minutes, and `make views
THREADS=6` in that tree then took it through release 1.0's detailed route (59 minutes) and the
ECO's patch and routing stages (837 nets routed, 149 check markers found and 0 left, 67
minutes). That rebuild follows run 12's path rather than run 13's from the global route on (250
hold buffers there against 252), as run 12 did on another machine, so its layout is not run
13's signed-off one: its ECO timing stage, unlike run 13's, added a hold buffer and routed the
block again, and that route was stopped unfinished at the end of the work on release 1.2. Its
sign-off and views were not run.

## Release 1.0

Release 1.0 is commit f1264f9, signed off by run 11 (`runs/run11_release.rst`, every check in
`runs/run11_checks.rst`): `SIGNOFF PASS tmu: 28 passed`, setup +10.1 ps at SS and hold +6.1 ps at
FF, 59 crossings, 408,164 um of signal wire, 57,172 cells without buffers and ties. Run 13 rebuilt
it on this machine from a clean clone, with run 11's final DEF and netlist byte for byte. It is
rebuilt and judged from this repository by

    make release-1.0 THREADS=8

which exports commit f1264f9 to `build/release-1.0` and runs its `make signoff` there.
`RELEASE_GOAL` names other targets of that commit (for example `RELEASE_GOAL=views`).

## Status

Closed:
- Release 1.4, signed off by run 23 from a clean clone of f41c0f1 with an empty build folder:
  `SIGNOFF PASS tmu: 28 passed`, the project's checks in `make signoff` passing (abstract equal
  to release 1.1's, four-state, SLVT share, floorplan, scan shift, spare listing, and the
  release targets with three open), and `runs/signoff.csv` renewed from it. Its views (`make
  views` in the same build, each checked) and the integration notes' release 1.4 section.
- The store latency mend of release 1.4, with the stalls run's latency cases failing on release
  1.3's RTL and passing on the mended one; the store port's returned-row wording in the
  Interface description and the integration notes.
- Release 1.3 (run 22, cd21579), 1.2 (run 21, cb7eef4), 1.1 (runs 13 and 15) and 1.0 (run 11)
  stay signed off, and 1.1 and 1.0 rebuild from this repository (`make release-1.1`, `make
  release-1.0`).
- CI (`.ci/run`, `make ci`) passed at 2d7e6ba from a clean clone with an empty HOME, in 15
  minutes 24 seconds on this machine, with the twelve bench runs (the stalls run with the store
  latency cases).

Open:
- The latency rule is kept by holding op_ready low for one edge after each store swap, so
  op_ready can fall without a transfer. No mend inside the store port meets the latency, the
  store order, the st_valid rule and the st_ready fan-out together (specification, Store skid
  and stall). A STORE that the core offers at that edge registers one edge later, and row 0
  reaches the pins at the same edge as in release 1.3; the gap of one cycle on the pins after a
  returned row transfers also stays.
- The three targets in `tb/pending`: mean clk arrival (216.2 ps), worst clock group (28.6 ps),
  gcells above 90% (2,148), with release 1.2's causes.
- The power goal is met by 0.31 mW, and the banks' share (69.00 mW) is the specification's
  stated figure, since their views carry no power. The ECO stage's power swaps did not run in
  run 23.
- Setup at SS is +10.4 ps against the ECO stage's margin of 10, hold at FF +6.8 ps, and the drop
  1.89% at `clktrunk_tap_2_0` against 2%.
- The integration notes compare release 1.4's port timing with release 1.3's figures as recorded
  from run 22's views for a table of pins, not arc by arc, since run 22's views were not kept on
  this machine.
- Carried from release 1.1: the ECO routing stage's convergence is not proved on another patch;
  the bench's clear accounting trials are exact in 15 of 18 trials; the banks have typical
  views only, so figures that rest on them are estimates; the reset pins' Liberty views keep
  setup arcs from their 450 ps maximum delay; `frozen` counted 943 changed nets against the
  routing stage's 813 in release 1.1 (`doc/eco.rst`).

## Building and testing

The tools are the installed EDA tools (Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, GNU patch, ImageMagick's `convert` for the
pictures) and the sign-off command `signoff`, which the project needs: only its SIGNOFF PASS signs
the block off. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, with the function checks and the flow side by side at 7 threads each: documents, four-state check of the RTL, `signoff run --only lock,design,bench,coverage,mutants` and the count clear's hand-made mutants, and the flow through global placement (spare cells in) and scan stitching with its constraint, macro and supply checks, the floorplan check and `signoff run --early` |
| `make place`, `make final` | the stages through detailed placement, and on to the final database, netlist and GDS |
| `make signoff` | everything from a clean checkout to the GDS, then the project's own checks (abstract against release 1.1's, four-state, SLVT share, floorplan, scan shift, spare listing, release targets) and `signoff run signoff/tmu.toml`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make report-targets` | the release targets on the final database and the stage databases: `build/reports/targets/targets.txt` |
| `make views` | the hand-off views in `build/views`, each checked against the final database |
| `make release-1.1`, `make release-1.0` | an earlier release rebuilt and judged from an exported tree of its commit in `build/` (`RELEASE_GOAL` for other targets) |
| `make clear-mutants` | the bench's registers run with each hand-made mutant of the count clear in `tests/cases/clear_mutants` (each must fail) and with none (must pass) |
| `make pictures` | the final layout picture and the congestion map at global route, in `build/reports/final` |
| `make pin-order` | `doc/pin_order.rst` from the pins stage's database |
| `make eco-source`, `make eco-final` | the ECO stages for a later change as patches in `eco/` (none in release 1.2): `doc/eco.rst` |

Every stage reruns only when the content of its inputs changes. The routing stages' stamps hold
the thread count, so run every later target (`views`, `report-targets`, `signoff`) with the
`THREADS` of the run it reads, or make routes the block again. The times in this README and in
`runs/` are those of this project's machine (15 cores, 47 GB).
