# Rewarewa-TMU

Rewarewa-TMU is the INT8 tile matrix unit of one core of a 64-core server CPU, built as one flat
ASAP7 hard macro at 1.1 GHz (909 ps). It holds eight 1 KB register tiles in eight single-port SRAM
banks and two 16x16 INT32 accumulator tiles in two two-port banks. It executes tile load, store and
zero, and a dot product that adds A times B into an accumulator tile, with signed or unsigned INT8
operands. A grid of four K-groups by four columns of dot cells gives one 16x16x64 tile multiply
every 272 cycles. There is one level and no hierarchy, so the flat timing run is the block's own run
and there is no separate flat-timing step.

![Release 1.1, run 13: the patch's cells in white](runs/run13_final.png)

Release 1.1 is **signed off**: run 13, a clean clone whose flow files are those of commit ffa7bf2,
gave `SIGNOFF PASS tmu: 29 passed`, with `frozen` judged and passing, setup +10.6 ps at SS and hold
+6.2 ps at FF. Release 1.1 adds a clear of the error counts on a register write, made as a
functional ECO on release 1.0's routed database: 286 cells added, 152 removed, 0 moved, 813 nets
routed again (1.19%). Release 1.0 (commit f1264f9, run 11) stays signed off as it was; run 13
rebuilt it from this repository before the ECO, with run 11's final DEF and netlist byte for byte.
Run 15 signed release 1.1 off again at commit 3fac1ae, whose only change to its sources is the
bench's clear accounting trials, on the same layout: `SIGNOFF PASS tmu: 29 passed`.

Work on release 1.2 has begun: a new layout of release 1.1's function with the same pins and
outline. Release 1.1's two patches are folded into `rtl/`, `model/` and `tb/`, and the bench is
release 1.1's. Release 1.1 stays the signed-off block until release 1.2 passes. Its commit is
3fac1ae and release 1.0's is f1264f9; `make release-1.1` and `make release-1.0` rebuild and judge
each from an exported tree of its commit in `build/`. The figures below are release 1.1's, from the
commits named with them; the commands in the table after them now build release 1.2.

The specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst` (the pin
order of every edge in `doc/pin_order.rst`), the design review `doc/design_review.rst`, the
integration notes `doc/integration.rst` and the release 1.1 ECO `doc/eco.rst`. Runs are recorded in
`runs/`.

## Targets and results

The table is release 1.1's, the block to integrate. Every figure comes from run 13, the release run
(`runs/run13_release_1_1.rst`): on a fresh clone with `build/` an empty cache folder, `make final
THREADS=8`, then `make signoff THREADS=8 SIGNOFF_ARGS=--record`, then `make views views-1.0
eco-report THREADS=8`. The clone was at aa1e7f8 for release 1.0's stages and the patch, and at
ffa7bf2, which changed only the routing stage, from the routing stage on. Later commits change
the routing stage's release of nets after a first attempt and add the check of its 2% stop, which
run 14 repeated with the same final layout (see Status); the bench's clear accounting trials and
the count clear's hand-made mutants (3fac1ae), with which run 15 signed the same layout off again
and whose figures are in the count clear and mutants rows; and otherwise documents, records and the
`eco-picture` target. Timing is at SS (0.63 V, 100 C) with 5% OCV,
the locked uncertainty, scan flops and clock gates in; anything that rests on the SRAMs'
typical-only views is an estimate.

| target | specification | measured (run 13; run 15 where named) | source |
|---|---|---|---|
| tile multiply (16x16x64) | at most 272 cycles | 272 cycles | bench run workload; signoff `goals` |
| four sign pairs against the model | bit exact | all pass | bench run directed |
| store latency | at most 5 cycles | 3 (register tile), 5 (accumulator) | bench assertion, every STORE |
| dependent operations | no bubble | asserted on every back-to-back pair, pass | all nine bench runs |
| count clear (release 1.1) | a write to an error count clears it, and only it | each count alone, with a same-cycle event, at saturation, in traffic and mid-round, back to back, in and after a core reset, with a configuration reset in flight: pass; every event accounted for across a clear in 18 trials (15 conclusive in RTL simulation): pass in run 15 | bench runs registers and errors |
| coverage | 90% lines and branches | 100% (476 of 476) and 100% (189 of 189) | signoff `coverage`; also in CI |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (runs 13 and 15); the 4 hand-made mutants of the count clear caught by run 15's bench, all 4 survived the earlier one | signoff `mutants`; `make clear-mutants`; both also in CI |
| gate-level simulation | every run, random and all-ones starts | all nine runs pass on the synthesized and the final netlist | signoff `gatesim` |
| equivalence | final = synthesized = RTL | proved for every output, register (6,984), clock, reset and bank input, with scan_en at 0 (the scan outputs are left to the scan shift check); 7,017 RTL registers against the RTL | signoff `equiv`, `rtl` |
| ECO | no cell or wire of release 1.0 moves unless the change needs it; at most 2% of nets routed again; no marker | ports, pins, pin order, outline, placement and clock tree kept; 286 cells added, 152 removed, 4 resized, 0 moved; 813 nets routed again by the routing stage (1.19%), 943 nets whose wiring differs in sign-off's count; 0 markers | signoff `frozen`; ECO stages |
| size | about 50,000 cells, columns 2 to 4 | 57,370 cells without buffers and ties (60,273 synthesized), 4 columns | signoff `size`, `goals`; column choice in run 1 |
| clock | 909 ps | setup +10.6 ps at SS, +127.2 at TT, +168.8 at FF; shift mode +375.2 ps (SRAM paths are estimates) | signoff `slack`; ECO timing stage |
| hold | no violation | +6.2 ps at FF, +13.7 at TT, +12.6 at SS | signoff `slack`; ECO timing stage |
| port registers | within 45.5 ps of the mean clock arrival | 15.5 ps at SS; clock pin slew 43.9 ps at TT (limit 60) | signoff `clocks` |
| clock groups | worst group within 15 ps of the mean | 18.5 ps in release 1.0 (open, see Status); the groups that took a new flop: the status hold gate's (53 to 56 flops) from 1.9 to 2.7 ps of spread, ungated cfg_clk (10 to 16) from 0.6 to 2.1 ps, ungated clk (504 to 505) from 52.9 to 52.8 ps | `make eco-report` (`runs/run13_clock.txt`) |
| slew, capacitance, port buffers | Liberty's limits; a buffer at each port | all pass | signoff `electrical` |
| outline | 46% start, 1.6:1, long edge south | frozen: die 203.958 x 128.25 um (26,157.6 um2), core 201.798 x 126.09 um; 49.5% final without fill | signoff `frozen`, `placement`, `goals` |
| SLVT share | at most 32% of the final netlist | 19.93% of 67,581 cells | `scripts/vt_share.py` |
| routing | no marker, open or short; signals on M1 to M7 | none; 409,695 um of signal wire, none above M7 | signoff `routing` |
| scan | every flop on a chain of at most about 600 | 16 chains of up to 463 flops, 6,984 flops; shift simulation passes on the final netlist | `scripts/check_scan.sh` |
| power | reported | 104.9 mW at TT on the workload, 69.0 mW of it in the banks | signoff `power` |
| IR drop | within 2% per rail | VDD 1.71%, VSS 1.65% | signoff `ir` |
| LVS, DRC | every pin on its net; no marker beyond a stock block's | both pass (SRAMs as black boxes); the deck ran on 55 of 273 windows | signoff `lvs`, `drc` |
| crossings | every crossing with a listed scheme | 62 crossings under five listed entries (the count clear's three under its own), none unlisted | signoff `crossings` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each checked | written from run 13's release 1.1 and each checked against it: late and early Liberty arcs within 1.0 ps of the block's own paths at SS, TT and FF on the tables' loads (up to 1.03 ps between them, where 1.5 is allowed), 1,189 LEF pins none moved, netlist equal to the sign-off netlist (67,591 cells), 16 scan chains of 6,984 flops; release 1.0's views compared in the integration notes | `make views` |
| sign-off | SIGNOFF PASS | run 13: SIGNOFF PASS, 29 checks pass; antenna, rebuilt, levels, faults have nothing to judge, and record wrote `runs/signoff.csv`; run 15, with the later bench on the same layout: SIGNOFF PASS, 29 checks pass, the record's figures unchanged | `make signoff`, runs 13 and 15 |

## Release 1.1

Release 1.1 adds one function: a register-port write to ERR_OP, ERR_TAG or ERR_REPEAT clears that
count and no other, and the data written is ignored. Before, the counts were cleared only by a core
reset. The change is made as a functional ECO on release 1.0's final routed database, so release
1.0's RTL, bench and scripts stay as they are.

- **Sources.** The RTL change is `eco/error_clear.patch` (ten new flops: clear_pending, clear_sent
  and clear_taken of three bits each, and one that marks the cycle after a status capture; the
  clear rides the status copy loop as held data). The model and bench change is
  `eco/error_clear_tests.patch`. `make eco-source` applies both to a copy in `build/eco/src`, and
  `signoff/tmu.toml` judges that copy through `build/eco/design.json`.
- **ECO stages** (`flow/eco.mk`, rules at the head of each script): the patched copy's synthesis
  with the release settings; the patch from the two syntheses (`scripts/eco_patch.py`); the patch
  stage on release 1.0's final database (`flow/eco_patch.tcl`); routing of the touched nets in
  scratch sessions that hold every other wire, with a check of each batch in a session where every
  net is regular (`flow/eco_route.tcl`); then the release's own ECO stage (`flow/eco.tcl`), fill and
  final stages. `doc/eco.rst` describes them.
- **Sign-off.** `signoff/tmu.toml` includes `signoff/tmu.frozen.toml`, whose [frozen] table starts
  from release 1.0's final database of the same build folder and keeps ports, pins, pin order,
  outline, placement and clock tree. Its exceptions are the ten added flops and the 152 gates that
  the patch swept; `make eco-frozen` writes it from the patch stage's reports, and `make signoff`
  fails if the committed table differs.

Run 13's ECO, at 8 threads on this machine (`runs/run13_release_1_1.rst`):

| step | result | time |
|---|---|---|
| synthesis of the patched copy | 60,273 cells (release 1.0: 60,067) | 3 min |
| patch | 15,552 points compared, 3,320 differ in structure, 58 registers differ on the patterns (the 48 count bits and 10 new flops); 274 gates | under 1 min |
| patch stage | 274 gates and 10 flops added, 152 dead gates swept, 2 buffers from the patch's repair (setup +10.1 ps, hold +3.0 to +6.1 ps against release 1.0's extracted wires); 366 nets lost their wire over a new cell; 731 nets to route | 10 min |
| routing | 813 nets routed (731, 1 for pin access, 81 held nets for corner spacing), 0 router markers, 99 check markers found and 0 left, no held wire changed | 45 min |
| timing | 12 Vt swaps for setup and 2 for hold, no cell added: setup +6.6 to +10.6 ps at SS, hold +5.5 to +6.3 ps at FF | 4 min |
| fill and final | database, DEF, netlist, GDS | 2 min |
| sign-off | project's checks and `signoff run`: SIGNOFF PASS, 29 passed | 27 min |

The routing took three attempts. The first sign-off (run 12, 01d16a8) failed LVS, DRC and routing
near the patch: kept wires crossed the new flops' M2, and the router cannot see corner spacing to a
held (special) wire. The second (run 12's repeat) routed again every wire over a new cell and
checked each batch in a session where every net is regular, sending both nets of each marker to a
batch of their own, at most twice; it stopped on 28 markers. The third (ffa7bf2) sends a net up to
six times, and each round met fewer held corners: 21, 9, 5, 0 in the first batch's rounds and 34,
13, 7, 4, 4, 2, 0 in the second's. Keeping the held nets near a batch as regular wires, and routing
blockages over the gaps, were tried on run 12's database and rejected (`doc/eco.rst`).

## Release 1.0

Release 1.0 is commit f1264f9, signed off by run 11 (`runs/run11_release.rst`, every check in
`runs/run11_checks.rst`): `SIGNOFF PASS tmu: 28 passed`, setup +10.1 ps at SS and hold +6.1 ps at
FF, 59 crossings, 408,164 um of signal wire, 57,172 cells without buffers and ties. Its sources are
this repository's `rtl/`, `model/`, `tb/`, `constraints/` and `flow/`, which release 1.1 leaves
unchanged, and its sign-off configuration is `signoff/tmu_1_0.toml`:

    make final THREADS=8          # release 1.0's database, built from rtl/
    make signoff-1.0 THREADS=8    # and judged on its own
    make views-1.0 THREADS=8      # its hand-off views, in build/views-1.0

Run 13 rebuilt it on this machine from a clean clone: the final DEF, the netlist and the clock tree
stage's database are byte for byte run 11's, and the rebuild took 77 minutes at 8 threads (42 of
them in detailed routing). Run 12, on another machine, had differed from the clock tree stage on
(250 hold buffers at global route against 252); that did not come back in run 13.

## Status

Closed:
- Release 1.1, signed off by run 13: function (RTL and bench patches, specification, interface,
  design review row C1), the ECO from release 1.0's database rebuilt from a clean clone, `frozen`
  and every other check of the sign-off command, the project's own checks, `runs/signoff.csv`
  renewed from run 13, the hand-off views of both releases and their comparison in the integration
  notes.
- Release 1.0 as signed off in run 11 (commit f1264f9), with its views, records and integration
  notes; it rebuilds from this repository with `make final` and is judged on its own by `make
  signoff-1.0`.
- Two changes to the ECO flow after run 13, both tried before landing. The routing stage's first
  attempt of a batch now also releases a net routed in an earlier batch, not only a held net
  (a14f45d): on run 12's patched database the stage had stopped on such a short, and with the
  change it routed that database clean (837 nets, 1.23%; 149 check markers found and 0 left; 56
  minutes at 6 threads). The stop at 2% of the nets routed again is checked after the routing
  stage (a9ad6f7), since the timing stage's own stop counts only its own nets. Run 14, a clone at
  a9ad6f7 with a copy of run 13's build folder, reran the ECO from the routing stage on: the
  routing stage's figures were run 13's, the final DEF and netlist byte for byte run 13's, and
  `make signoff` gave `SIGNOFF PASS tmu: 30 passed`, its record check comparing run 13's figures
  in `runs/signoff.csv` and passing.
- The bench accounts for every event across a count clear (3fac1ae): in 18 trials of its registers
  run it reads the count back to back from the acknowledge, takes the last old count, and checks
  that the count after the clear misses exactly the event of the capture's cycle, as the
  specification now states. Four hand-made mutants of the clear (a clear that drops its own
  cycle's event, for each count, and one that acts a cycle late) survived the earlier bench and
  are caught by this one; `make clear-mutants` checks that, in CI too. Run 15
  (`runs/run15_bench.rst`) signed release 1.1 off again with this bench on run 14's layout.

Open:
- The routing stage's convergence rests on rounds meeting fewer held corners each time, with a cap
  of six sends a net; it is not proved to converge on another patch.
- The bench's clear accounting trials are exact only where the events around the capture came in
  consecutive cycles (15 of 18 trials in RTL simulation); the other three accept either of two
  counts.
- A register write at the edge where port_reset is high but logic_reset is not can set a clear
  without an acknowledge, as it can for MODE (documented in the specification).
- Carried from release 1.0 and left for a later job on a new base: 3,442 hold cells after the tree
  and 252 at global route against the 880 that design review R10 budgets; the worst clock group at
  18.5 ps against 15 ps; a grid dense only where the current is drawn; spare cells for metal-only
  changes. The reset pins' Liberty views keep setup arcs from their 450 ps maximum delay. The banks
  have typical views only, so figures that rest on them are estimates. `doc/eco.rst` lists the
  ECO scripts' repeated code (the clock group lookup and the corner loading).

## Building and testing

The tools are the installed EDA tools (Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, GNU patch, ImageMagick's `convert` for the
pictures) and the sign-off command `signoff`, which the project needs: only its SIGNOFF PASS signs
the block off. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, with the function checks and the flow side by side at 7 threads each: documents, four-state check of release 1.1's RTL, `signoff run --only lock,design,bench,coverage,mutants` on release 1.1 and the count clear's hand-made mutants, and release 1.0's flow through global placement and scan stitching with its constraint, macro and supply checks, the floorplan check and `signoff run signoff/tmu_1_0.toml --early` |
| `make place`, `make final` | release 1.0's stages through detailed placement, and on to its final database, netlist and GDS |
| `make eco-final` | release 1.1: the patched copy, its synthesis, the patch, the ECO stages, fill and final database |
| `make signoff` | everything from a clean checkout to release 1.1's GDS, then the project's own checks and `signoff run signoff/tmu.toml`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views`, `make views-1.0` | release 1.1's hand-off views in `build/views`, and release 1.0's in `build/views-1.0`, each checked against its final database |
| `make clear-mutants` | the bench's registers run on release 1.1 with each hand-made mutant of the count clear in `tests/cases/clear_mutants` (each must fail) and with none (must pass), five Verilator builds side by side |
| `make eco-report` | slack at SS, TT and FF, the spread of each clock group that took a new flop, and the clock tree's levels, on release 1.0's and release 1.1's final databases |
| `make eco-frozen` | `signoff/tmu.frozen.toml` from the patch stage's reports |
| `make pictures`, `make eco-picture` | release 1.0's layout picture and congestion map; release 1.1's layout with the patch's cells marked |
| `make pin-order` | `doc/pin_order.rst` from the pins stage's database |

Every stage reruns only when the content of its inputs changes. The routing stages' stamps hold
the thread count, so run every later target (`views`, `eco-report`, `signoff`) with the
`THREADS` of the run it reads, or make routes the block again. The times in this README and in
`runs/` are those of this project's machine (15 cores, 47 GB); another machine took 2 hours 49
minutes for run 11's `make signoff`, 1 hour 35 minutes of it in detailed routing.
