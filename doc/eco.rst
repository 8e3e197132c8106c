ECO flow
========

A change to the released block is made as an ECO on its final routed database, so that no cell or wire
moves unless the change needs it. The RTL and bench changes are patches in eco/. ``make eco-source``
applies them to a copy in build/eco/src, and the ECO stages of flow/eco.mk take the final database of
the stages above to the changed one. Release 1.2 carries no patch: release 1.1's two patches are folded
into rtl/, model/ and tb/, and the stages wait for the next change, which starts from release 1.2's
database and can use its spare cells (below).

The stages were written for release 1.1, which adds one function to release 1.0: a register-port write
to ERR_OP, ERR_TAG or ERR_REPEAT clears that count (see Registers in the specification). This document
keeps the record of how that ECO was made. Release 1.1's own patches, frozen table and sign-off
configuration are in its commit (3fac1ae), which ``make release-1.1`` rebuilds.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - what it does
   * - synthesis
     - The patched copy is synthesized by the same rule and settings as release 1.0.
   * - patch
     - scripts/eco_patch.py compares the two syntheses and writes the fan-in cones of the registers whose
       next state changed (build/eco/patch.json).
   * - extraction
     - Parasitics of release 1.0's routed database, for timing the patch against the wires it keeps.
   * - patch stage
     - flow/eco_patch.tcl copies the cones into the database, sweeps the gates they leave without a load,
       hooks the new registers to the clock and scan chains, sizes the patch and legalizes it.
   * - routing
     - flow/eco_route.tcl routes the nets whose pins changed in a scratch session that holds every other
       wire, and copies their wires back.
   * - timing
     - flow/eco.tcl, the release's ECO stage, with its margins (+10 ps setup at SS, +6 ps hold at FF) and
       its stop above 2% of the nets routed again or on any marker.
   * - fill and final
     - The release's fill and final stages write the database, DEF, netlist and GDS.

Patch
-----

No tool computes a functional patch, so the rules are our own and are written at the head of
scripts/eco_patch.py and flow/eco_patch.tcl:

- A register keeps its name. Yosys adds a suffix for the flop type (``$_SDFFE_PP0P_``), which can change
  with the logic in front of the register, so registers are matched without it and keep release 1.0's
  full name in the database.
- A register has changed when it is new or when the logic in front of its D or clock pin differs. The
  logic is bounded by register outputs, ports, clock-gate outputs and macro outputs. It is compared as
  structure first and, where the structure differs, by 4,096 random patterns on the bounds.
- Only registers may change. A clock gate, a macro input or an output port whose logic changed stops the
  patch.
- The patch is the changed registers' D-pin cones in the new synthesis, with the gates renamed ``eco_N``.
  A cone that starts at an input port joins the net behind the port's buffer chain, since every input
  drives exactly one port buffer.
- Gates of release 1.0 that are left without a load are removed, back to the first gate that still has
  one.
- New registers become scan flops of the same drive and Vt. Each one hangs on the clock leaf of the nearest
  register of its own clock-gate group and is stitched into that register's chain next to it, never at a
  chain's end. No clock tree is rebuilt.

Synthesis restructures logic well away from a change. Of 15,552 compared points, 3,320 differed in
structure but only the 48 count registers and the 10 new registers differed on the patterns. The
patterns decide nothing on their own: sign-off's equivalence check proves every register of the final
netlist against the new synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - register
     - clock group
     - scan chain
   * - u_registers.clear_pending[2:0]
     - ``cfg_clk``
     - 15
   * - u_registers.clear_sent[2:0]
     - ``cfg_clk``
     - 15
   * - u_snapshot.clear_taken[2:0]
     - status hold gate
     - 10
   * - u_snapshot.captured
     - ``clk``
     - 8

Placement and timing of the patch
---------------------------------

A new cell starts at the mean of the other pins on its nets, with the released cells standing still.
Fill is removed, the patch is sized, buffered and given hold delay, and then the new cells are legalized
with every released cell locked. A new cell stands where fill stood, and a kept wire may cross its own
shapes there: every cell draws M1, and the scan flops draw M2 inside and take V1 to their M2 pins. The
router holds kept wires fixed and never checks them against a cell, so every net with an M1 or M2 shape,
or a via landing on either, over a new cell loses its wire and is routed with the patch. Run 12's first
sign-off found 10 shorts through the new flops before this rule was added. For the repair, every released cell and every net that the patch left
alone is held with dont_touch, and keeps the parasitics extracted from release 1.0's wires. The other nets
are estimated from placement. The margins are those of the timing stage, which is below the released
slack, so the repair never works on a held path.

Routing
-------

The release's detailed router visits the whole block in every pass, which took about 50 minutes and 26 GB
on this block and left 576 markers in a trial with 19 hold buffers. flow/eco_route.tcl therefore routes in
scratch sessions, child processes that read a DEF of the patched database:

- Every routed signal net outside the batch is made special there, with its segments, vias and the
  router's patches as special wires, so the router keeps them as fixed shapes and routes only the batch.
- A session keeps only the cells, held shapes and grid shapes within 3 um of its batch's global-route
  guides. With the whole block loaded, the router's first pass outgrew 12 GB and pin access took 5 to 13
  minutes. Nets are taken in strips 20 um wide, and a batch closes before its area passes 6,000 um2.
- The first attempt stops after 10 router iterations. Each held net that a remaining marker names then
  joins the batch and the batch is routed again, so that the router may move that wire too. A stop on
  DRT-1231 (a pin without an access point) is handled the same way.
- The router's checker skips corner spacing to special wires, so each batch is checked again in a
  fresh session in which every net is regular, over 20 um squares that the batch's wires touch. Both
  nets of a marker there, the batch's net and the held one, are routed again in a batch of their own,
  routed next, where the router sees them as regular nets; the held one then counts as routed again.
  Each round meets fewer held corners, and a net is sent at most six times. Run 12's first sign-off
  found corner-to-corner markers on M2 and M3 near the patch before this check was added.
- The batch's wires are rebuilt in the database from the scratch session's encoding, and their shapes
  must equal the scratch session's. Every other wire is compared with its print from before.

Three ways of routing next to the held wires were tried on run 12's patched database (the first
batch of 186 nets, and a repair batch of 26 nets) and are not used:

- Held nets near the batch kept whole and regular, with their wires, so that the router's checker
  judges corner spacing to them. The router's checker found 244 to 592 markers of its own rules on
  those kept wires before routing (line-end keep-out mostly), which sign-off's DRC passes, and set
  out to clear them by moving the wires. Its first pass then left 730 to 786 markers and took 4.5 to
  8.5 minutes, against 340 markers and 1.6 minutes with special wires. Giving those nets their
  guides, keeping only the nets within 0.3 um of the batch's earlier wires, and holding the nets
  that a check before routing named as special wires did not change that.
- The batch's net of a marker sent alone, with a routing blockage over the gap: on M2 the blockages
  lay next to the nets' own pins, and 11 router markers were left after ten passes.
- Sent at most twice (run 12's repeat): the rounds of the first batch found 32, 16, 12, 4 and 1
  markers, and the stage stopped on 28 at nets already sent twice.

The stage fails on any marker, any net left without a wire, any held wire that changed, any copied wire
that differs, and any new shape within a micron of the edge of the area that a session kept, since a
neighbour's shape there could have been left out. The timing stage's own stop at 2% counts only the nets
that it touches itself, so scripts/eco_reroute.py checks the routing stage's count after it: the stage's
database is removed when more than 2% of the nets were routed again. The script was seen to fail on the
reports in tests/cases/eco_reroute (1,400 of 68,074 nets, and a report without the figure). Run 13 built
its routing stage's database before the check was added to the rule; the script, run on its reports,
passes: 813 of 68,074 nets (1.19%), as it did inside the rule in run 14.

In run 13 (``runs/run13_release_1_1.rst``) the stage routed 813 nets in 11 batches: two planned
batches of 186 and 546 nets, whose checks found 21 and 34 markers, and nine repair batches that took
them to 0 (21, 9, 5, 0 and 34, 13, 7, 4, 4, 2, 0). It took 45 minutes at 8 threads, and a scratch
session peaked at 7.3 GB.

The first attempt of a batch releases the held nets that a router marker names and, since a14f45d,
the nets routed in an earlier batch, which the scratch session holds as special wires too. Without
the second, the stage stopped on run 12's patched database on such a short (M2, a net of the second
planned batch against one of the first batch's repairs); with it, the stage routed that database
clean: 837 nets (1.23%), 149 check markers found and 0 left, 0 router markers, 56 minutes at 6
threads. Run 13 did not meet the case, and run 14 repeated run 13's routing with a14f45d to the
same result.

Known weaknesses of the ECO scripts: the clock group lookup (group_of) is written in both
flow/eco_patch.tcl and flow/eco_report.tcl, and the loading of the corners is repeated across the ECO
scripts.

Sign-off
--------

In release 1.1, signoff/tmu.toml judged the ECO. Its [frozen] table, in signoff/tmu.frozen.toml, started
from release 1.0's final database and kept ports, pins, pin order, outline, placement and clock tree. Its
exceptions were the ten added registers, which are new sinks of the clock tree, and the gates that the
patch swept. ``make eco-frozen`` writes such a table from the patch stage's reports. The next ECO needs a
sign-off configuration of its own with the same limits and such a table, starting from release 1.2's
final database. Sign-off's frozen check of release 1.1 counted 943 nets whose wiring differs, against the
routing stage's 813; the next ECO's report should list the nets of that difference.

Spare cells
-----------

Release 1.2 is a new layout of the block that carries spare cells, so that a later change can be made in
the metal layers only. flow/spares.tcl is sourced at the end of the global placement stage, after
``global_placement``. It adds 38 groups of spare cells to the placed database, and the detailed
placement of the next stages legalizes them with every other cell.

Groups
~~~~~~

Every point of the core must lie within 25 um of the centre of a group, measured as Manhattan distance.
The groups stand on a staggered grid of four rows, each row shifted by half a column from its neighbours:

- Columns are 22.42 um apart (nine to the 201.8 um core width).
- Rows are 12 um in from the bottom and top core edges and 34.03 um apart, at y = 13.1, 47.1, 81.1 and
  115.2 um.
- The first and third rows hold ten groups, from the west core edge to the east one. The second and
  fourth rows hold nine, halfway between.

Between two rows the farthest point is a quarter column plus half a row away (5.6 + 17.0 = 22.6 um), and
at the top and bottom edges it is the edge distance plus half a column (12 + 11.2 = 23.2 um). A grid point
with no rows under the whole group is moved along its row or column to the nearest spot that has them.
The rows stop at the core edges and were cut around the macros and their halos, so this moves the four
groups at the core edges and the two that would fall on the accumulator banks. On run 13's global
placement the farthest core point is 23.8 um from a group, before and after legalization.

Each group holds one cell of each function that the release 1.1 count clear used and two scan flops. Each
exact type in every group would take 30 cells a group, 1.7% of the block, so the gates are grouped by
function, and each function is the Vt and drive that the clear used most. One tie cell
(TIELOx1_ASAP7_75t_L) holds every input of the group low, the flops' CLK, D, SE and SI included.

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 12 16

   * - function
     - cell
     - per group
     - in all
     - clear used
   * - NAND2
     - NAND2x1_ASAP7_75t_R
     - 1
     - 38
     - 38
   * - AND3
     - AND3x1_ASAP7_75t_R
     - 1
     - 38
     - 38
   * - INV
     - INVx1_ASAP7_75t_R
     - 1
     - 38
     - 37
   * - OR3
     - OR3x1_ASAP7_75t_R
     - 1
     - 38
     - 30
   * - BUF
     - BUFx2_ASAP7_75t_SL
     - 1
     - 38
     - 27
   * - OR2
     - OR2x2_ASAP7_75t_SL
     - 1
     - 38
     - 16
   * - OAI21
     - OAI21x1_ASAP7_75t_R
     - 1
     - 38
     - 14
   * - OA211
     - OA211x2_ASAP7_75t_R
     - 1
     - 38
     - 13
   * - XNOR2
     - XNOR2x2_ASAP7_75t_R
     - 1
     - 38
     - 13
   * - AND2
     - AND2x2_ASAP7_75t_R
     - 1
     - 38
     - 12
   * - NOR2
     - NOR2x1_ASAP7_75t_R
     - 1
     - 38
     - 8
   * - OA21
     - OA21x2_ASAP7_75t_R
     - 1
     - 38
     - 6
   * - OR5
     - OR5x1_ASAP7_75t_R
     - 1
     - 38
     - 6
   * - AO21
     - AO21x1_ASAP7_75t_R
     - 1
     - 38
     - 6
   * - OR4
     - OR4x1_ASAP7_75t_R
     - 1
     - 38
     - 6
   * - AO32
     - AO32x1_ASAP7_75t_R
     - 1
     - 38
     - 2
   * - AND4
     - AND4x1_ASAP7_75t_SL
     - 1
     - 38
     - 1
   * - XOR2
     - XOR2x2_ASAP7_75t_R
     - 1
     - 38
     - 1
   * - scan flop
     - SDFHx1_ASAP7_75t_L
     - 2
     - 76
     - 10

The 760 gates and flops take 97.0 um2, and the 38 tie cells 1.7 um2. That is 1.1% of the roughly
67,000 cells of the block and 0.4% of the core area.

A cell is named ``spare_<group>_<type>_<n>``, for example ``spare_g14_nand2_0``, and the tie net
``spare_<group>_tie``. Groups are numbered from g00 at the south-west corner, row by row. The gates and
the tie cell have dont_touch, which keeps repair from sizing, buffering or removing them. The flops have
none, because the tree builder stops on a dont_touch flop. Their clock pins are tied, so they are no
clock sinks. Note that ``global_connect`` passes over dont_touch cells, so flow/spares.tcl
connects the supplies before it sets dont_touch.

Every stage after global placement must pass over instances named ``spare_*`` wherever it collects scan
flops. The scan stitch collects every SDFH flop and stops on any that is not clocked from a clock port,
and a spare flop is clocked from its tie cell.

Using a spare
~~~~~~~~~~~~~

A metal-only ECO keeps every base layer as it is. No cell moves or changes master, so sizing and Vt swaps
are not available, and only the wires and vias change. For each gate of the change:

- Take the nearest group, from the centre of the pins that the gate will connect, that still has a free
  cell of the gate's function. A function without a spare is built from the others.
- Clear the cell's dont_touch. OpenDB refuses to disconnect a pin of a dont_touch cell.
- Disconnect the inputs that the change uses from the tie net and connect them and the output to the
  change's nets. Inputs that the change leaves unused stay tied.
- For a flop, move CLK from the tie net to the clock leaf of the nearest register of its clock group, and
  stitch SI into that register's chain as the release 1.1 patch did, or leave SI and SE tied.

A cell taken from a group is no longer spare and must be renamed, since the listing below would report it
as an untied spare. The counts then fall below those of the clear, so the listing judges a layout only
before its first metal-only change.

Listing the spares
~~~~~~~~~~~~~~~~~~

scripts/list_spares.py lists the spare cells of a database by group, with master and origin, counts them
by function and finds the core point farthest from every group centre, on a 0.5 um grid:

.. code-block:: sh

   openroad -python -no_splash -exit scripts/list_spares.py build/flow/8_place.odb spares.txt

The table (group, instance, master, x and y in um) goes to the second argument, or to the log without one.
The last line is ``SPARES PASS: ...`` or ``SPARES FAIL: ...``, and the script exits with 1 when:

- no spare cell is found, or a spare cell is not placed,
- a core point is more than 25 um from the nearest group centre,
- a function has fewer spares than the count clear used (the table above),
- a spare gate has no dont_touch or an input that no tie cell drives,
- a spare flop has dont_touch, its SI is not driven by a tie cell (it is on a scan chain), or its clock
  pin or another input is not tied.

On run 13's global placement with the groups added, the script passes before and after legalization and
after the detailed placement stage (38 groups, 23.8 um). It was seen to fail on copies of that database
with one group removed (37 NAND2 and 37 AND3, 34.7 um), with one group moved 22 um onto its neighbour
(34.4 um), and with five single faults (a gate without dont_touch, an open gate input, a flop's SI driven
by another flop, a flop's CLK on ``clk`` and a flop with dont_touch), and on a database without spares.
