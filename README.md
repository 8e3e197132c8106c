# Rewarewa-TMU

Rewarewa-TMU is the INT8 tile matrix unit of one core of a 64-core server CPU, built as one flat
ASAP7 hard macro at 1.1 GHz (909 ps). It holds eight 1 KB register tiles in eight single-port SRAM
banks and two 16x16 INT32 accumulator tiles in two two-port banks. It executes tile load, store and
zero, and a dot product that adds A times B into an accumulator tile, with signed or unsigned INT8
operands. A grid of four K-groups by four columns of dot cells gives one 16x16x64 tile multiply
every 272 cycles. There is one level and no hierarchy, so the flat timing run is the block's own run
and there is no separate flat-timing step.

![Final layout, run 7](runs/run7_final.png)

The specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst` (the pin
order of every edge in `doc/pin_order.rst`), the design review `doc/design_review.rst` and the
integration notes `doc/integration.rst`. Runs are recorded in `runs/`.

## Targets and results

Figures come from run 7 unless the last column says otherwise: `make signoff` on a clean checkout
of commit 975d517, whose RTL is the frozen RTL (last changed in b74d135). Its record is
`runs/run7_full.rst`. Timing is at SS (0.63 V, 100 C) with 5% OCV, the locked uncertainty, scan
flops and clock gates in; anything that rests on the SRAMs' typical-only views is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| tile multiply (16x16x64) | at most 272 cycles | 272 cycles | bench run workload; signoff `goals` |
| four sign pairs against the model | bit exact | all pass | bench run directed |
| store latency | at most 5 cycles | 3 (register tile), 5 (accumulator) | bench assertion, every STORE |
| dependent operations | no bubble | asserted on every back-to-back pair, pass | all nine bench runs |
| coverage | 90% lines and branches | 100% (453 lines) and 100% (179 branches) | signoff `coverage`; also in CI |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff `mutants`; also in CI |
| gate-level simulation | every run, random and all-ones starts | all nine runs pass on the synthesized and the final netlist | signoff `gatesim` |
| equivalence | final = synthesized = RTL | proved for every output, register, clock, reset and bank input, with scan_en at 0 (the scan outputs are left to the scan shift check) | signoff `equiv`, `rtl` |
| size | about 50,000 cells, columns 2 to 4 | 57,172 cells without buffers and ties (60,067 synthesized), 4 columns | signoff `size`, `goals`; column choice in run 1 |
| clock | 909 ps | setup +1.6 ps at SS, every mode and corner passes (SRAM paths are estimates) | signoff `slack` |
| hold | no violation | +0.6 ps at FF, +10.2 ps at SS; every bank input +3.4 ps or more at FF | signoff `slack`; `flow/report_macro_hold.tcl` |
| port registers | within 45.5 ps of the mean clock arrival | 15.5 ps at SS; clock pin slew 38.8 ps at TT (limit 60) | signoff `clocks` |
| slew, capacitance, port buffers | Liberty's limits; a buffer at each port | run 7 failed (one 100-load net at 323 ps at SS and 360 ps at FF against 320; 9 scan outputs unbuffered); run 8 passes with output buffers and a 20% slew margin | signoff `electrical`, runs 7 and 8 |
| outline | 46% start, 1.6:1, long edge south | frozen: die 203.958 x 128.25 um, core 201.798 x 126.09 um; 45.9% at the floorplan, 49.2% final without fill | floorplan stage; signoff `placement` |
| SLVT share | at most 32% of the final netlist | 20.18% of 66,705 cells | `scripts/vt_share.py` |
| routing | no marker, open or short; signals on M1 to M7 | none; 404,795 um of signal wire, none above M7 | signoff `routing` |
| scan | every flop on a chain of at most about 600 | 16 chains of up to 460 flops; shift simulation passes on the final netlist | `scripts/check_scan.sh` |
| power | reported | 104.9 mW at TT on the workload, 69.0 mW of it in the banks | signoff `power` |
| IR drop | within 2% per rail | VDD 1.71%, VSS 1.65% | signoff `ir` |
| LVS, DRC | every pin on its net; no marker beyond a stock block's | both pass (SRAMs as black boxes) | signoff `lvs`, `drc` |
| crossings | every crossing with a listed scheme | 59 crossings under four listed schemes, none unlisted | signoff `crossings` |
| sign-off | SIGNOFF PASS | run 7: SIGNOFF FAIL, 25 checks pass, `electrical` fails, `clocks` only on a stale pending row; run 8: SIGNOFF FAIL, 26 pass, `electrical` and `record` fail only on stale pending rows and the missing record file | `make signoff`, runs 7 and 8 |

## Status

The block is **signed off at commit da569f8**: run 9, `make signoff` on a clean checkout of that
commit, gave `SIGNOFF PASS tmu: 28 passed` with the project's own checks passing
(`runs/run9_signoff.rst`). Its figures equal run 8's below (the same flow at the same thread
count): setup +3.0 ps at SS, hold +2.6 ps at FF, port registers within 15.4 ps of the mean,
IR drop 1.71%, 104.9 mW. The table above still quotes run 7 where run 9 does not differ in kind.
The flow has no ECO stage yet, and the hand-off release has not been made.

Closed:
- Specification, interface description with the pin order of every edge, design review table (R1
  to R12, S1 to S5) and integration notes.
- Reference model, full-size RTL and the self-checking testbench with nine runs; design, bench,
  coverage, mutants and gate-level simulation pass in sign-off, and CI runs all but the last.
- **RTL freeze.** The RTL last changed in commit b74d135. The outline is fixed in
  `flow/floorplan.tcl`: die 203.958 x 128.25 um, core 201.798 x 126.09 um (3,737 sites by 467 rows).
- Constraints for the func and shift modes; sdc, constrained, exceptions, corners, parasitics and
  slack pass in sign-off.
- The back end to GDS, each stage saved as a database: scan chains by clock-gate group, the clock
  tree with the bank clock pins hung on the register tree and the groups behind the clock gates
  balanced after it (`flow/clock_balance.tcl`), global route with its congestion map, detailed
  route, fill and the final views. `make views` writes Liberty and SPEF for SS, TT and FF (one corner
  a session), the abstract LEF, netlist, SDC and GDS; run 7's views were written and checked for
  corner-specific delays.
- Port skew: the clock group balance brought the port registers from 51.6 ps (run 3) to 15.5 ps
  from the mean, and the hold buffers after the tree from 8,376 to 3,314.
- IR drop: the denser grid (M5 to M9, `flow/pdn_grid.tcl`) brought the drop from 9.8% (run 3) to
  1.7%.
- The project's own checks, each seen to fail on a bad input: four-state check of the control
  outputs after reset, scan shift through all sixteen chains, SLVT share, floorplan and scan
  targets. All pass on run 7.

Open:
- `electrical` failed on run 7: the slew of one 100-load net in the load port's write data path, and
  nine scan outputs without a port buffer. Run 8 (`make signoff` on a clean clone of commit b205402,
  which buffers the outputs and keeps 20% of slew in hand after global route) passes electrical, and
  its routed timing is setup +3.0 ps and hold +2.6 ps. Run 8's verdict was SIGNOFF FAIL with 26
  checks passing: electrical failed only because the two pending rows for it no longer matched a
  failure (they are now removed), and record because commit b205402 had no `runs/signoff.csv` yet
  (committed since, from run 7). Every design check passed. A sign-off run on the present commit,
  to give the verdict with these two rows settled, has not been made.
- Setup (+1.6 ps) and hold (+0.6 ps at FF) are met with little to spare. The flow has no ECO stage
  on the routed database yet: of two trials, one rerouted the whole block and the other left the
  router with 664,242 markers, and both were stopped (`runs/run7_full.rst`).
- Hold cells: 3,314 after the tree and 211 at global route, against the 880 that the design review
  budgets (R10). `flow/report_hold_cells.tcl` finds 1,293 of them before the input pins' buffers,
  where the locked port budgets give a minimum input delay of 0, and 425 before scan inputs.
- The worst clock group sits 18.5 ps from the mean, over the 15 ps target of the specification.
- The locked size limit is a ceiling of 100,000 cells, twice the specification's estimate of about
  50,000 (an estimate, not a bound). The configuration keeps a goal of its own of 75,000 logic cells.
- The `record` check had nothing to compare in run 7: that run wrote `runs/signoff.csv`, which later
  runs are compared with.

## Building and testing

The tools are the installed EDA tools (Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout) and the sign-off command `signoff`, which the
project needs: only its SIGNOFF PASS signs the block off. `build/` holds every result and may be a
link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, with the function checks and the flow side by side at 7 threads each: documents, four-state check, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement and scan stitching with its constraint, macro and supply checks, the floorplan check and `signoff run --early` |
| `make place` | synthesis and the project's stages through detailed placement |
| `make final` | clock tree, group balance, routing, fill and the final database, netlist and GDS |
| `make signoff` | everything from a clean checkout to GDS, then the project's own checks and `signoff run signoff/tmu.toml`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (about 2.5 hours at 8 threads) |
| `make views` | the hand-off views from the final database |
| `make pin-order` | `doc/pin_order.rst` from the pins stage's database |
