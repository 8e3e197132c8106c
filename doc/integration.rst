=================
Integration notes
=================

Rewarewa-TMU is delivered as one flat ASAP7 hard macro per core. Its long south edge faces
the core's L1 data path, the west edge faces the core's issue logic and the east edge the
configuration bus. The ports, handshakes and pin order are in the Interface description,
and the sizes and budgets behind them in the specification.


Outline and placement
=====================

The outline is frozen: the die is 203.958 x 128.25 um, long edge south, and the core is
201.798 x 126.09 um, 1.08 um inside it. The abstract LEF that ``make views`` writes from the
final database is the one to plan around. The edges carry:

- south, 1,044 pins: load and store rows, tags and handshakes, in the order of the
  Interface description
- west: issue, completion and scan
- east: register port, cfg_clk and cfg_rst_n
- north, middle: clk and rst_n

The block uses M1 to M7 for signals and M8 and M9 for power, so the abstract
blocks every layer over the outline apart from the M9 supply pins. No top-level wire may
cross the block.


Clocks and resets
=================

- clk is the core clock at 909 ps, and cfg_clk the configuration clock at 5 ns. They are
  asynchronous, and no phase relation is needed.
- The port budgets count from the mean clock arrival at the block's port registers, not
  from the clk pin. The Liberty view carries the block's clock insertion delay, and the
  top's tree must treat the clk pin as a sink with that delay so that the core's side of
  each port path sees the budget of the Interface description.
- rst_n and cfg_rst_n are asynchronous at the pins and synchronized inside. Each must stay
  low for at least four cycles of its clock, and both clocks must run during reset,
  because all flops have synchronous reset.
- Either reset may be asserted alone. A core reset aborts all operations in the unit
  without a completion, and leaves tile contents undefined. The core must drop the op_ids
  it has outstanding and load or zero the tiles again. The register port keeps working
  during a core reset. A configuration reset returns MODE to its reset value and leaves
  running operations alone.
- In scan shift both clocks run at 10 ns with scan_en high. There are 16 chains, chains 0
  to 14 on clk and chain 15 on cfg_clk. scan_en must be low in functional mode.


What the neighbours must do
===========================

Issue and completion (core)
   Hold op_valid and the operation fields from the cycle op_valid rises until the
   transfer. op_valid, op_code, op_tile and cmp_ready pass through logic into op_ready's
   next state, so the core must drive them within the 410 ps budget like the other west
   inputs. Take completions in order by cmp_id. cmp_ready may stay low for any time, and
   op_ready then stays low once all completion entries are reserved.

Load (L1)
   Send exactly 16 rows for each LOAD, in the order of the LOADs, each tagged with the
   LOAD's tile and its row number. Rows of a tile may come in any order. Raise ld_valid
   without waiting for ld_ready and hold the row until it transfers, because ld_ready is
   high only for single cycles at the end of a LOAD.

Store (L1)
   Take rows in any order, using st_tile and st_row. After a refusal the next cycle can
   show a different row, and the refused row comes back within two cycles. st_ready may be
   low for any time, and it may depend on st_valid.

Register port (configuration bus)
   Follow the request and acknowledge protocol on cfg_clk, with 2.5 ns of the 5 ns period
   on each side.

The block is timed with a BUFx4_ASAP7_75t_L driving each input pin and 4 fF on every pin
(``signoff/tmu.toml``). Every input pin drives one buffer beside it, and the south output
budget keeps 30 ps for the load at the pin, so a top that keeps within these values keeps
the block's timing.


Hand-off views
==============

``make`` builds the views from the repository:

- GDS of the block
- LEF abstract with the frozen outline, pins and M9 supply straps
- Liberty timing views for the slow, typical and fast corners, each written in a session
  of its own and from constraints without a driving cell, so that the top's drivers
  count once
- the final netlist
- SPEF for each corner
- the functional SDC as the views were timed (``constraints/`` holds the SDC of both modes)

The bank macros have typical views only. Their arcs carry a 10% derate, and figures that
rest on them are estimates.


Supplies
========

VDD and VSS are the block's M9 straps. The top connects them by running M9 straps
across the block at the pitch and offset given in the LEF, and makes no other supply
connection. Static IR drop inside the block stays within 2% per rail, counted with 3 mW
for each tile bank and 4 mW for each accumulator bank and the cell activity of the
workload run. That 2% is the block's share. The top's drop adds to it, so the top must
keep its share within what remains of the chip's limit.
