# Rewarewa-TMU

Rewarewa-TMU is the INT8 tile matrix unit of one core of a 64-core server CPU, built as one flat
ASAP7 hard macro at 1.1 GHz (909 ps). It holds eight 1 KB register tiles in eight single-port SRAM
banks and two 16x16 INT32 accumulator tiles in two two-port banks. It executes tile load, store and
zero, and a dot product that adds A times B into an accumulator tile, with signed or unsigned INT8
operands. A grid of four K-groups by four columns of dot cells gives one 16x16x64 tile multiply
every 272 cycles. There is one level and no hierarchy, so the flat timing run is the block's own run
and there is no separate flat-timing step.

![Signed-off layout of release 1.0, run 11](runs/run11_final.png)

Release 1.0 (commit f1264f9, run 11) is **signed off**: `SIGNOFF PASS tmu: 28 passed`, setup
+10.1 ps at SS and hold +6.1 ps at FF. Release 1.1 adds a clear of the error counts on a register
write, as an ECO on release 1.0's routed database. It is **not signed off yet**. Its first sign-off,
in run 12 on commit 01d16a8, passed 26 checks, with `frozen`, `equiv`, `rtl`, `crossings`, `slack`
and the project's own checks among them, and failed `routing`, `drc` and `lvs` on wires near the
patch. The fixes are committed. With them the routing stage's own check still found corner-spacing
markers after each new route, and the repeat stopped on 28 of them before the timing stage (see
Release 1.1 below and `runs/run12_release_1_1.rst`). Release 1.0 stays the signed-off block.

The specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst` (the pin
order of every edge in `doc/pin_order.rst`), the design review `doc/design_review.rst`, the
integration notes `doc/integration.rst` and the release 1.1 ECO `doc/eco.rst`. Runs are recorded in
`runs/`.

## Targets and results

The table is release 1.0's, the signed-off block.

Every figure comes from run 11, the release run: `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a
fresh clone of the release commit f1264f9 with `build/` an empty cache folder (`runs/run11_release.rst`).
The RTL is the frozen RTL, last changed in b74d135. Timing is at SS (0.63 V, 100 C) with 5% OCV, the
locked uncertainty, scan flops and clock gates in; anything that rests on the SRAMs' typical-only
views is an estimate.

| target | specification | measured (run 11) | source |
|---|---|---|---|
| tile multiply (16x16x64) | at most 272 cycles | 272 cycles | bench run workload; signoff `goals` |
| four sign pairs against the model | bit exact | all pass | bench run directed |
| store latency | at most 5 cycles | 3 (register tile), 5 (accumulator) | bench assertion, every STORE |
| dependent operations | no bubble | asserted on every back-to-back pair, pass | all nine bench runs |
| coverage | 90% lines and branches | 100% and 100% | signoff `coverage`; also in CI |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff `mutants`; also in CI |
| gate-level simulation | every run, random and all-ones starts | all nine runs pass on the synthesized and the final netlist | signoff `gatesim` |
| equivalence | final = synthesized = RTL | proved for every output, register, clock, reset and bank input, with scan_en at 0 (the scan outputs are left to the scan shift check) | signoff `equiv`, `rtl` |
| size | about 50,000 cells, columns 2 to 4 | 57,172 cells without buffers and ties (60,067 synthesized), 4 columns | signoff `size`, `goals`; column choice in run 1 |
| clock | 909 ps | setup +10.1 ps at SS, +126.8 at TT, +167.4 at FF; shift mode +375.2 ps (SRAM paths are estimates) | signoff `slack`; ECO stage |
| hold | no violation | +6.1 ps at FF, +14.2 at TT, +13.4 at SS | signoff `slack`; ECO stage |
| port registers | within 45.5 ps of the mean clock arrival | 15.4 ps at SS; clock pin slew 43.8 ps at TT (limit 60) | signoff `clocks` |
| clock groups | worst group within 15 ps of the mean | 18.5 ps (open, see below) | clock tree stage summary |
| slew, capacitance, port buffers | Liberty's limits; a buffer at each port | all pass | signoff `electrical` |
| outline | 46% start, 1.6:1, long edge south | frozen: die 203.958 x 128.25 um (26,157.6 um2), core 201.798 x 126.09 um; 45.9% at the floorplan, 49.5% final without fill | floorplan stage; signoff `placement`, `goals` |
| SLVT share | at most 32% of the final netlist | 19.93% of 67,447 cells | `scripts/vt_share.py` |
| routing | no marker, open or short; signals on M1 to M7 | none; 408,164 um of signal wire, none above M7 | signoff `routing` |
| scan | every flop on a chain of at most about 600 | 16 chains of up to 460 flops; shift simulation passes on the final netlist | `scripts/check_scan.sh` |
| power | reported | 104.9 mW at TT on the workload, 69.0 mW of it in the banks | signoff `power` |
| IR drop | within 2% per rail | VDD 1.71%, VSS 1.65% | signoff `ir` |
| LVS, DRC | every pin on its net; no marker beyond a stock block's | both pass (SRAMs as black boxes) | signoff `lvs`, `drc` |
| crossings | every crossing with a listed scheme | 59 crossings under four listed schemes, none unlisted | signoff `crossings` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, each checked | written from run 11 and each checked against it: Liberty arcs within 1.0 ps of the block's own paths at SS, TT and FF, 1,189 LEF pins none moved, netlist equal to the sign-off netlist | `make views` |
| sign-off | SIGNOFF PASS | run 11: SIGNOFF PASS, 28 checks pass; frozen, antenna, rebuilt, levels, faults have nothing to judge, and record wrote `runs/signoff.csv` | `make signoff`, run 11 |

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
  scratch sessions that hold every other wire (`flow/eco_route.tcl`); then the release's own ECO
  stage (`flow/eco.tcl`), fill and final stages. `doc/eco.rst` describes them.
- **Sign-off.** `signoff/tmu.toml` includes `signoff/tmu.frozen.toml`, whose [frozen] table starts
  from release 1.0's final database of the same build folder and keeps ports, pins, pin order,
  outline, placement and clock tree. Its exceptions are the ten added flops and the 152 gates that
  the patch swept; `make eco-frozen` writes it from the patch stage's reports, and `make signoff`
  fails if the committed table differs.

Run 12 (`runs/run12_release_1_1.rst`) rebuilt release 1.0 and made release 1.1 from it in one
build folder, at 8 threads:

| step | result |
|---|---|
| patch | 15,552 points of the two syntheses compared, 3,320 differ in structure, 58 registers differ on the patterns (the 48 count bits and 10 new flops); 274 gates in the patch |
| patch stage | 274 gates and 10 flops added, 152 dead gates swept, patch sized against release 1.0's extracted wires (setup +11.0, hold +2.6 to +6.1 ps), legalized with every other cell locked, largest move 8.6 um; 9.5 minutes |
| routing (first sign-off) | 432 nets routed in scratch sessions, 0 router markers, no held wire changed, 13 minutes |
| timing | 12 Vt swaps, no cell added, no net routed again: setup +9.6 to +12.1 ps at SS, hold +6.0 ps at FF, TT +126.2 / +14.7 ps |
| first sign-off | 26 passed; `frozen` passed (286 cells added, 152 removed, 12 resized, 0 moved, 584 nets routed again), `equiv` and `rtl` proved every register, `crossings` found the new crossing under its qualified entry; failed `lvs` (10 shorts through the new flops' M2), `drc` (3 corner-to-corner markers on M2 and M3 near the patch) and `routing` (54 router markers near the patch) |

The router holds kept wires fixed and never checks them against a new cell or for corner spacing,
so the patch stage now routes again every net with a wire on M1 or M2 over a new cell (717 nets
to route, 1.05% of the nets), and the routing stage checks each batch again in a session in which
every net is regular and routes the nets with a marker again. That check converged slowly and
the stage stopped with 28 markers left (see Status). The clock groups of the new
flops and the clock tree's levels are written by `make eco-report`; run 12's report of the first
sign-off's database is in `runs/run12_clock.txt`.

## Release 1.0

Release 1.0 is commit f1264f9, signed off by run 11 (`runs/run11_release.rst`, every check in
`runs/run11_checks.rst`): `SIGNOFF PASS tmu: 28 passed`, setup +10.1 ps at SS and hold +6.1 ps at
FF. Its sources are this repository's `rtl/`, `model/`, `tb/`, `constraints/` and `flow/`, which
release 1.1 leaves unchanged, and its sign-off configuration is `signoff/tmu_1_0.toml`:

    make final THREADS=8          # release 1.0's database, built from rtl/
    make signoff-1.0 THREADS=8    # and judged on its own
    make views-1.0 THREADS=8      # its hand-off views, in build/views-1.0

Run 12 rebuilt release 1.0 on another machine than run 11's. Every database through detailed
placement was byte for byte run 11's, but the clock tree stage's was not, and the rebuilt database
differs in a few cells: 250 hold buffers at global route against 252, and 13 and 31 Vt swaps in the
ECO stage against 6 and 25, with setup +13.2 ps and hold +6.1 ps. The cause was not found. Release
1.1 is judged against the release 1.0 database of its own build folder.

## Status

Closed:
- Release 1.0 as signed off in run 11 (commit f1264f9), with its views, records and integration
  notes; it rebuilds from this repository with `make final` and is judged on its own by `make
  signoff-1.0`.
- Release 1.1's function: the RTL patch, the model and bench patch, and the documents (register
  table, the clear's path and scheme, its latency of 12 `clk` plus 11 `cfg_clk` cycles, 66 ns,
  reset cases, design review row C1). Coverage 100% of lines and branches, mutants 30 of 30 and
  20 of 20, gate-level simulation of every run on the ECO netlist, four-state check, all in run
  12's first sign-off.
- The ECO flow from a clean checkout: patched copy, synthesis, patch computation, patch stage,
  scratch-session routing, the release's timing stage, fill and final; `signoff/tmu.toml` with a
  generated [frozen] table. In run 12's first sign-off `frozen`, `equiv`, `rtl`, `crossings`,
  `placement`, `electrical`, `slack`, `clocks`, `power` and `ir` passed, as did the scan
  shift check (16 chains, 6,984 flops), the SLVT share (19.93%) and the floorplan check.

Open:
- **Release 1.1 sign-off.** Routing, DRC and LVS failed on wiring near the patch in run 12's first
  sign-off (10 shorts through the new flops, 3 corner-to-corner DRC markers, 54 router markers).
  The fixes (wires over new cells routed again, a second check of each batch in a session where
  every net is regular) are in commits 396beaa, 2dfd10f and 6971aca. In the repeat each batch
  routed with 0 router markers, but the check kept finding corner-spacing markers against held
  wires: 32, then 16, 12, 4 and 1 as the nets were routed again, and 32, 16 and 6 in the second
  batch. The stage stopped with 28 markers left after 801 nets (1.18%) and 40 minutes, so the
  repeat was not judged. The router cannot see corner spacing to a held (special) wire, and each
  new route meets another one. The next attempt should route the held nets near each batch as
  regular nets with it, so that the router's own checker judges them. Release 1.0 stays the
  signed-off block until release 1.1 passes.
- Release 1.1's hand-off views and the integration notes' comparison with release 1.0 wait for
  the sign-off.
- Release 1.0 does not rebuild byte for byte on this session's machine from the clock tree stage
  on (see Release 1.0), and the cause was not found.
- The bench cannot tell a clear that drops the event of its own cycle from one that acts a cycle
  later, since both look the same at the pins. A hand-made mutant of that kind survives; the
  sign-off draw did not pick it.
- Carried from release 1.0 and left for a later job on a new base: 3,442 hold cells after the tree
  and 250 at global route against the 880 that design review R10 budgets; the worst clock group at
  18.5 ps against 15 ps; a grid dense only where the current is drawn; spare cells for metal-only
  changes. Liberty views: release 1.0's hold only the late clock-to-output (early views are written
  by `make views` since 6ccd231), and the reset pins keep setup arcs from their 450 ps maximum
  delay. The banks have typical views only, so figures that rest on them are estimates.

## Building and testing

The tools are the installed EDA tools (Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, GNU patch, ImageMagick's `convert` for the
pictures) and the sign-off command `signoff`, which the project needs: only its SIGNOFF PASS signs
the block off. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, with the function checks and the flow side by side at 7 threads each: documents, four-state check of release 1.1's RTL, `signoff run --only lock,design,bench,coverage,mutants` on release 1.1, and release 1.0's flow through global placement and scan stitching with its constraint, macro and supply checks, the floorplan check and `signoff run signoff/tmu_1_0.toml --early` |
| `make place`, `make final` | release 1.0's stages through detailed placement, and on to its final database, netlist and GDS |
| `make eco-final` | release 1.1: the patched copy, its synthesis, the patch, the ECO stages, fill and final database |
| `make signoff` | everything from a clean checkout to release 1.1's GDS, then the project's own checks and `signoff run signoff/tmu.toml`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | release 1.1's hand-off views in `build/views`, each checked against its final database |
| `make eco-report` | slack at SS, TT and FF, the spread of each clock group that took a new flop, and the clock tree's levels, on release 1.0's and release 1.1's final databases |
| `make eco-frozen` | `signoff/tmu.frozen.toml` from the patch stage's reports |
| `make pictures` | release 1.0's layout picture and congestion map |
| `make pin-order` | `doc/pin_order.rst` from the pins stage's database |

Every stage reruns only when the content of its inputs changes. The routing stages' stamps hold
the thread count, so run every later target (`views`, `eco-report`, `signoff`) with the
`THREADS` of the run it reads, or make routes the block again. The times in this README and in
`runs/` are those of this project's machine (15 cores, 47 GB); another machine took 2 hours 49
minutes for run 11's `make signoff`, 1 hour 35 minutes of it in detailed routing.
