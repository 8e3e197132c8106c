# Rewarewa-TMU

Rewarewa-TMU is the INT8 tile matrix unit of one core of a 64-core server CPU, built as one flat
ASAP7 hard macro at 1.1 GHz (909 ps). It holds eight 1 KB register tiles in eight single-port SRAM
banks and two 16x16 INT32 accumulator tiles in two two-port banks. It executes tile load, store and
zero, and a dot product that adds A times B into an accumulator tile, with signed or unsigned INT8
operands. A grid of four K-groups by four columns of dot cells gives one 16x16x64 tile multiply
every 272 cycles. There is one level and no hierarchy, so the flat timing run is the block's own run.

![Placed layout, run 3](runs/run3_placed.png)

The specification is `doc/spec.rst`, the port and register behaviour `doc/interface.rst`, the design
review `doc/design_review.rst` and the integration notes `doc/integration.rst`. Runs are recorded in
`runs/`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Timing is at SS
(0.63 V, 100 C) with 5% OCV, the locked uncertainty, scan flops and clock gates in. Anything that
rests on the SRAMs' typical-only views is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| tile multiply (16x16x64) | at most 272 cycles | 272 cycles | bench run workload, commit 2ee8002 |
| four sign pairs against the model | bit exact | all pass | bench run directed |
| store latency | at most 5 cycles | 3 (register tile), 5 (accumulator) | bench assertion, every STORE |
| dependent operations | no bubble | asserted on every back-to-back pair, pass | all nine bench runs |
| coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage`, CI |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `signoff --only mutants`, CI |
| gate-level simulation | every run, random and all-ones starts | all nine runs pass on the synthesized netlist; final netlist not yet | run 3, `signoff --only gatesim` |
| size | about 50,000 cells, columns 2 to 4 | 59,402 cells (56,544 without buffers and ties), 4 columns | run 3 synthesis, `signoff --only size`; column choice in run 1 |
| clock | 909 ps | setup WNS +11.3 ps routed and extracted, signoff `slack` passes in both modes at every corner (SRAM paths are estimates) | run 3 |
| hold | no violation at FF | +1.2 ps routed; every macro input +5.9 ps or more; 8,376 hold buffers (run 3), 5,673 with chains by clock gate (run 4) | runs 3 and 4 |
| outline | 46% start, 1.6:1, long edge south | core 200.93 x 125.55 um, 47.2% placed, 51.0% final without fill | run 3 |
| SLVT share | at most 32% of the final netlist | 16.95% of 71,218 cells | run 3 final netlist |
| routing | no marker, open or short | signoff `routing` passes, 398,240 um of wire; `placement`, `macros`, `grid` pass | run 3 |
| scan | every flop on a chain of at most about 600 | 16 chains of up to 460 flops, shift simulation passes on the final netlist | run 3 |
| LVS, DRC | every pin on its net; no marker beyond a stock block's | signoff `lvs` and `drc` pass (SRAMs as black boxes; DRC on 55 of 273 windows) | run 3 |
| power, IR drop (2%) | within 2% per rail | not yet measured | |
| sign-off | SIGNOFF PASS | not yet run in full | |

## Status

The block is **not signed off**. Bench, coverage and mutant figures are from commit 2ee8002 and hold
for the RTL of this commit. Run 3 used the RTL of commit 10317a0 and the flow of a0d7f60; the one RTL
change after it (b74d135) sets the zero flags with constant bounds, the same logic, and the flow now
stitches scan chains by clock-gate group (run 4). There is no hierarchy, so no separate flat-timing
step.

Closed:
- Specification, interface description, design review table (R1 to R12 and the five cases S1 to S5 of
  the second review) and integration notes.
- Reference model, full-size RTL and the self-checking testbench with nine runs. `signoff run --only
  lock,design,bench,coverage,mutants` passes, and CI runs it on every landing.
- Constraints for the func and shift modes, and the flow through detailed placement on the designed
  floorplan. Run 3 meets 909 ps after placement with ideal clocks, inside the -45 ps trial bound.
- The column count (4), from the first synthesis (run 1).
- The project's own checks: four-state check of the control outputs after reset, scan shift through
  all sixteen chains, SLVT share, floorplan and scan targets. Each is seen to fail on a bad input, and
  each passes on run 3's final database.

Open:
- Run 3 is routed to GDS with no routing marker and positive setup and hold on extracted wires. Only
  some sign-off checks have run on it: placement, macros, grid, routing, slack, corners, parasitics,
  sdc, constrained, exceptions, lvs, drc and structure pass. electrical fails, since 38 input ports meet logic with no
  buffer and the flow has no port-buffering step. clocks fails, since port registers sit up to 51.6 ps
  from their mean arrival against 45.5 ps. Both are in signoff/pending. Power, IR drop, equivalence, crossings and gate-level
  simulation of the final netlist are not yet run, and `make signoff` has not
  been run from a clean checkout.
- The clock tree spreads the registers over 170 to 180 ps at SS, because the tree builder puts the
  clock gates on its macro tree and balances it apart from the ungated registers (run 5). Hold repair
  then needs 5,673 buffers even with the chains stitched by clock gate (run 4), against the 880 that the
  plan budgets, and the port registers miss the port-skew limit. The tree needs rework.
- RTL freeze is not declared, so the outline is not yet fixed.
- The locked size limit sets the planned size at 100,000 cells, twice the specification's 50,000. The
  configuration adds a goal of 75,000 synthesized cells (1.5 times 50,000) to hold the specification's
  figure.

## Building and testing

The tools are the installed EDA tools (Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout) and the sign-off command `signoff`, which the
project needs: only its SIGNOFF PASS signs the block off. `build/` holds every result and may be a
link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: documents, four-state check, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement and scan stitching with its constraint, macro and supply checks, the floorplan check and `signoff run --early` |
| `make place` | synthesis and the project's stages through detailed placement |
| `make final` | clock tree, routing, fill and the final database, netlist and GDS |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/tmu.toml` and the project's own checks |
