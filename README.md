# Rewarewa-TMU

Rewarewa-TMU is the INT8 tile matrix unit of one core of a 64-core server CPU, built as one flat
ASAP7 hard macro at 1.1 GHz (909 ps). It holds eight 1 KB register tiles in eight single-port SRAM
banks and two 16x16 INT32 accumulator tiles in two two-port banks. It executes tile load, store and
zero, and a dot product that adds A times B into an accumulator tile, with signed or unsigned INT8
operands. A grid of four K-groups by four columns of dot cells gives one 16x16x64 tile multiply
every 272 cycles. There is one level and no hierarchy, so the flat timing run is the block's own run
and there is no separate flat-timing step.

![Signed-off layout, run 11](runs/run11_final.png)

The block is **signed off**. Run 11, `make signoff` on a fresh clone of the release commit f1264f9,
gave `SIGNOFF PASS tmu: 28 passed` with the project's own checks passing: setup +10.1 ps at SS and
hold +6.1 ps at FF after the ECO stage, every mode and corner. This is release 1.0.

The specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst` (the pin
order of every edge in `doc/pin_order.rst`), the design review `doc/design_review.rst` and the
integration notes `doc/integration.rst`. Runs are recorded in `runs/`.

## Targets and results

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

## Release 1.0

The release commit is f1264f9, and its sign-off run is run 11 (`runs/run11_release.rst`, every
check in `runs/run11_checks.rst`). The later commits change documents, records, report scripts and
the view scripts, and no input of a stage of `make signoff`.

The hand-off is built from the repository in two commands, on a clean checkout with `build/`
empty:

    make signoff THREADS=8     # every stage to GDS, the ECO stage, the project's checks and sign-off
    make views                 # the hand-off views from the signed-off database, each checked

At 8 threads `make signoff` took 1 hour 49 minutes in run 11 and `make views` 13 minutes. Run
`make views` with the thread count of the run it reads: the routing stage's stamp holds it, so
another count makes the flow route the block again. The views in `build/views` are the GDS with fill, the abstract LEF, Liberty at SS, TT and FF, the
final netlist with its scan chain list, SPEF at SS, TT and FF, and the SDC of the func and shift
modes. `doc/integration.rst` gives their figures and what the neighbours must do.

Open items, each with its figure, are listed under Status below.

## Status

Closed:
- Specification, interface description with the pin order of every edge, design review table (R1
  to R12, S1 to S5) and integration notes with the release run's figures.
- Reference model, full-size RTL and the self-checking testbench with nine runs; design, bench,
  coverage, mutants and gate-level simulation pass in sign-off, and CI runs all but the last.
- **RTL freeze.** The RTL last changed in commit b74d135. The outline is fixed in
  `flow/floorplan.tcl` (die 203.958 x 128.25 um, core 201.798 x 126.09 um, 3,737 sites by 467 rows)
  and held by the lock's die-area goal.
- Constraints for the func and shift modes; sdc, constrained, exceptions, corners, parasitics and
  slack pass in sign-off.
- The back end to GDS, each stage saved as a database and rerun only when its inputs' content
  changes: scan chains by clock-gate group, the clock tree with the bank clock pins hung on the
  register tree and the groups behind the clock gates balanced after it (`flow/clock_balance.tcl`),
  global route with its congestion map, detailed route, the ECO stage, fill and the final database.
- The ECO stage (`flow/eco.tcl`, `make eco`): Vt swaps first, since they keep every cell's
  footprint and wires, then sizing and hold buffers with only the touched nets routed again. It
  stops if more than 2% of the nets would be routed again or a routing marker remains. `make
  signoff` runs it, and the signed-off database is the one after it. In run 11 it swapped 6 cells
  for setup and 25 for hold, added no cell and routed no net again, in 6 minutes: setup +3.0 to
  +10.1 ps at SS, hold +2.6 to +6.1 ps at FF.
- Hand-off views (`make views`) with a check of each against the final database.
- The project's own checks, each seen to fail on a bad input: four-state check of the control
  outputs after reset, scan shift through all sixteen chains, SLVT share, floorplan and scan
  targets, and the view checks.
- CI runs the function checks and the flow to scan stitching side by side (14.8 minutes on this
  machine at 3 threads each, against 26.5 one after the other at 4).

Open:
- Hold cells: 3,442 after the tree and 252 at global route, against the 880 that design review R10
  budgets. 1,284 of them sit before the input pins' buffers (the ports' minimum input delay of 0)
  and stay. 319 of the 329 before scan inputs sit on chain links between two clock leaves; a
  restitch by leaf after the tree took them to 42 in run 10, a trial that was not routed.
- Clock groups: the worst group is 18.5 ps from the mean against the 15 ps target. Run 10's finer
  balance reached 10.2 ps, but its setup after global-route repair fell from -21.7 to -39.9 ps, so
  it is not in the release flow (`runs/run10_tree_trial.rst`).
- ECO stage: the release needed only Vt swaps, so no net was routed again. The branch that adds
  cells and routes the touched nets ran end to end on a small block only; on this block a trial
  with 19 hold buffers (before the hold swaps existed) was stopped after 50 minutes of detailed
  routing with 576 markers, since each pass of the router visits the whole block.
- Liberty views: the release's Liberty views hold only the late clock-to-output, so a top's
  hold check on the block's outputs would take them about 68 ps late at SS. Early views are written by
  `make views` since commit 6ccd231, after the release, and pass the view check on run 11's database.
  The reset pins keep setup arcs from their 450 ps maximum delay, which the top must not time.
- The banks have typical views only, so every figure that rests on their timing or power is an
  estimate.

## Building and testing

The tools are the installed EDA tools (Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, ImageMagick's `convert` for the pictures) and the
sign-off command `signoff`, which the project needs: only its SIGNOFF PASS signs the block off.
`build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, with the function checks and the flow side by side at 7 threads each: documents, four-state check, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement and scan stitching with its constraint, macro and supply checks, the floorplan check and `signoff run --early` |
| `make place` | synthesis and the project's stages through detailed placement |
| `make final` | clock tree, group balance, routing, the ECO stage, fill and the final database, netlist and GDS |
| `make signoff` | everything from a clean checkout to GDS, then the project's own checks and `signoff run signoff/tmu.toml`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (1 hour 49 minutes at 8 threads) |
| `make views` | the hand-off views from the final database, each checked against it (13 minutes) |
| `make pictures` | the layout picture and the congestion map at global route, small enough for `runs/` |
| `make pin-order` | `doc/pin_order.rst` from the pins stage's database |
