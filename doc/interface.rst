==================================
Rewarewa-TMU interface description
==================================

The unit has four ports on the core clock and one on the configuration clock. The core
issues operations and takes completions on the west edge, the L1 loads and stores tile
rows on the south edge, and the register port sits on the east edge. Every transfer is a
valid/ready handshake sampled on the rising edge of the port's clock, and it happens at an
edge where valid and ready are both high. In this document "registered at edge E" means
that op_valid and op_ready were both high at edge E.

Each output comes straight from a flop, and no output depends combinationally on an
input. Each input goes straight into a flop, with these exceptions:

- op_valid, op_code and op_tile are decoded into op_ready's next state and into the load
  enables of the issue register and the completion queue.
- cmp_ready drives the hold enable of the completion flops and the pop of the completion
  queue, which also reaches op_ready's next state.
- st_ready goes to the st_valid flop and to a registered copy, and to nothing else.
- The register port inputs are decoded within the ``cfg_clk`` cycle of the access.


Ports
=====

The budget is the time the neighbour takes outside the block, as an input or output delay
from the rising edge of the port's clock.

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 7 10 12 40

   * - port
     - dir
     - width
     - edge
     - clock
     - budget
     - meaning
   * - clk
     - in
     - 1
     - north
     -
     -
     - core clock, 909 ps
   * - rst_n
     - in
     - 1
     - north
     - asynchronous
     -
     - core reset, active low
   * - cfg_clk
     - in
     - 1
     - east
     -
     -
     - configuration clock, 5 ns, asynchronous to clk
   * - cfg_rst_n
     - in
     - 1
     - east
     - asynchronous
     -
     - configuration reset, active low
   * - op_valid
     - in
     - 1
     - west
     - clk
     - 410 ps
     - an operation is offered
   * - op_ready
     - out
     - 1
     - west
     - clk
     - 410 ps
     - the unit takes an operation
   * - op_code
     - in
     - 2
     - west
     - clk
     - 410 ps
     - 0 LOAD, 1 STORE, 2 ZERO, 3 DOT
   * - op_tile
     - in
     - 4
     - west
     - clk
     - 410 ps
     - target tile, 0 to 7 register tiles, 8 and 9 accumulators
   * - op_src_a
     - in
     - 3
     - west
     - clk
     - 410 ps
     - A tile of a DOT
   * - op_src_b
     - in
     - 3
     - west
     - clk
     - 410 ps
     - B tile of a DOT
   * - op_sign_a
     - in
     - 1
     - west
     - clk
     - 410 ps
     - A bytes signed (DOT)
   * - op_sign_b
     - in
     - 1
     - west
     - clk
     - 410 ps
     - B bytes signed (DOT)
   * - op_id
     - in
     - 6
     - west
     - clk
     - 410 ps
     - returned on cmp_id
   * - cmp_valid
     - out
     - 1
     - west
     - clk
     - 410 ps
     - a completion is offered
   * - cmp_ready
     - in
     - 1
     - west
     - clk
     - 410 ps
     - the core takes a completion
   * - cmp_id
     - out
     - 6
     - west
     - clk
     - 410 ps
     - op_id of the completed operation
   * - cmp_error
     - out
     - 1
     - west
     - clk
     - 410 ps
     - the operation was illegal, or a LOAD had a faulty row
   * - ld_valid
     - in
     - 1
     - south
     - clk
     - 590 ps
     - a load row is offered
   * - ld_ready
     - out
     - 1
     - south
     - clk
     - 590 ps
     - the unit takes a load row
   * - ld_tile
     - in
     - 4
     - south
     - clk
     - 590 ps
     - tile tag of the row
   * - ld_row
     - in
     - 4
     - south
     - clk
     - 590 ps
     - row number
   * - ld_data
     - in
     - 512
     - south
     - clk
     - 590 ps
     - row data, byte i at bits 8i+7 to 8i
   * - st_valid
     - out
     - 1
     - south
     - clk
     - 590 ps
     - a store row is offered
   * - st_ready
     - in
     - 1
     - south
     - clk
     - 590 ps
     - the L1 takes a store row
   * - st_tile
     - out
     - 4
     - south
     - clk
     - 590 ps
     - tile of the row
   * - st_row
     - out
     - 4
     - south
     - clk
     - 590 ps
     - row number
   * - st_data
     - out
     - 512
     - south
     - clk
     - 590 ps
     - row data, as ld_data
   * - reg_req
     - in
     - 1
     - east
     - cfg_clk
     - 2.5 ns
     - register request
   * - reg_ack
     - out
     - 1
     - east
     - cfg_clk
     - 2.5 ns
     - register acknowledge
   * - reg_write
     - in
     - 1
     - east
     - cfg_clk
     - 2.5 ns
     - 1 write, 0 read
   * - reg_addr
     - in
     - 8
     - east
     - cfg_clk
     - 2.5 ns
     - byte address
   * - reg_wdata
     - in
     - 32
     - east
     - cfg_clk
     - 2.5 ns
     - write data
   * - reg_rdata
     - out
     - 32
     - east
     - cfg_clk
     - 2.5 ns
     - read data
   * - scan_en
     - in
     - 1
     - west
     - both
     - shift mode
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 16
     - west
     - both
     - shift mode
     - chains 0 to 14 on clk, chain 15 on cfg_clk
   * - scan_out
     - out
     - 16
     - west
     - both
     - shift mode
     - chain outputs, 0 in the RTL until scan insertion


Handshakes
==========

The same rules hold on all ports, for the unit and for its neighbours:

- A sender raises valid without waiting for ready. Once valid is high it stays high, with
  the payload unchanged, until the transfer. The store port has one exception, given
  under Store port.
- A receiver may raise and lower ready in any cycle, with or without valid.

The unit's ready outputs are flops. They can be high in a cycle without a transfer, and
they never let in a transfer that the unit cannot place.


Issue port
==========

The issue register holds the current operation. op_ready is high in the cycle before edge
L, the last bank access of the current operation, so the next operation is registered at
L and makes its first access at L+1. The edge L of each operation and the holds that keep
op_ready low are listed in the specification, section Issue and sequencing.

- No-bubble rule. If op_valid is high at edge L and no hold applies, the next operation is
  registered at L. Consecutive DOTs register 272 cycles apart.
- After an accumulator ZERO is registered, op_ready stays high unless a hold applies. A
  DOT after an accumulator ZERO registers one cycle after it.
- An illegal operation takes one issue cycle. op_ready stays high after it unless a hold
  applies.
- op_ready can fall without a transfer only on a MODE write, a core reset, or at an edge
  at which a refused store row comes back on the pins after another row was offered in
  its place (Store port). op_ready is low at that edge, so no operation is registered there.
- Apart from that edge, a store stall does not lower op_ready. An operation registered
  during a stall makes no bank access until the stall ends.
- op_ready is low while the four completion queue entries are reserved. At most five
  operations are then registered and not yet completed at the port, the fifth only once
  the oldest completion is on cmp_valid.
- After a write of MODE.enable = 0, no operation is registered later than the fourth clk
  edge after the cfg_clk edge that raises reg_ack for the write. The operation in progress
  and the operations already registered finish and complete. A write of 1 resumes within
  the same delay.


Completion port
===============

Each registered operation gets one completion, in issue order, with cmp_id equal
to its op_id. A core reset is the only exception. cmp_error is 1 for an illegal operation
and for a LOAD with a dropped or repeated row, and 0 otherwise. The completion flops hold
while cmp_valid is high and cmp_ready is low. Completion timing is specified only by order
and by the credit rule. A STORE completes only after its 16 rows have transferred, and an
operation's completion never overtakes an earlier one's. cmp_ready may stay low for any
time, and op_ready then falls once the entries run out.


Load port
=========

A LOAD is current from the edge that registers it until its 16th row transfers. Rows
transfer only while a LOAD is current. ld_ready rises in the cycle after the LOAD is
registered, so the first row of a LOAD registered at E can transfer at E+2 at the
earliest.

- ld_ready is low while no LOAD is current. A row offered earlier waits at the port.
- A LOAD takes 16 transfers, whatever their tags. The L1 must send 16 rows for each LOAD
  with op_tile below 10, in the order of the LOADs, and none for a LOAD with op_tile 10 or
  more. The rows of the next LOAD may be offered as soon as the previous LOAD's 16 have
  transferred, and they wait until their LOAD is current.
- ld_ready is never high when the current LOAD cannot take a row.
- For a register tile LOAD registered at edge E, ld_ready is high in every cycle from edge
  E+1 while two or more rows are left, and in every second cycle while one row is left. For
  an accumulator LOAD it is high in every fourth cycle from edge E+1, whether or not the L1
  uses those cycles. Both apply only while no hold of the next bullet keeps ld_ready low.
- ld_ready is low while a row of an earlier STORE is still in the store path, and, for an
  accumulator LOAD, until all earlier DOT write-backs have drained. It rises again at the
  first edge after the last such store row transfers, and for an accumulator LOAD at the
  eighth edge after edge L of the last earlier DOT, or sooner if a ZERO cancels that DOT's
  write-backs. A row can transfer from the next edge on.
- Rows may arrive in any order. A row with a wrong ld_tile is dropped and a repeated ld_row
  is written again, as given in the specification, section LOAD end and faulty rows.

Because ld_ready is high for single cycles at the end of a LOAD, an L1 that raises ld_valid
only in reply to ld_ready can miss it forever. The first handshake rule forbids that.


Store port
==========

A STORE registered at edge E offers its rows in order 0 to 15 when the L1 takes each row
at once. A register tile row follows every cycle and an accumulator row every four cycles.

- Latency. If st_ready is high at every edge from E-1 until the first row is offered,
  st_valid rises with row 0 at edge E+3 for a register tile and E+5 for an accumulator,
  whatever was refused before E-1. No operation is registered at the edge at which a
  refused row comes back after another row was offered in its place (Issue port), since
  the unit stalls at that edge.
  A neighbour may rely only on the bound of 5 cycles from registration to the pins, for
  both kinds of tile.
- Once st_valid is high it stays high until a transfer.
- While st_valid is high and st_ready low, the row on the pins either stays or is replaced
  for one cycle by the next row. A refused row is offered again in one of the two cycles
  after its refusal. This is the exception to the first handshake rule, and the L1 must
  not assume that the row it refused is offered again in the next cycle.
- A row that has transferred is not offered again.
- After back-pressure at most one later row transfers ahead of a refused row. A refused
  row that comes back stays on the pins until it transfers, apart from trading places for
  a cycle with the row beside it while both are refused, and no other row is offered
  meanwhile. So neighbouring rows can trade places, and the last row of one STORE can
  follow the first row of the next. Each row carries its st_tile and st_row, and each row
  of a STORE transfers once. A row never transfers ahead of the row of an earlier STORE
  with the same st_tile and st_row.
- st_ready may depend on st_valid, since no path inside the unit runs from st_ready to an
  output without a flop.


Register port
=============

The register port runs on cfg_clk. The requester raises reg_req with reg_write, reg_addr
and reg_wdata and holds them unchanged until it sees reg_ack.

- The unit performs the access at the first edge that samples reg_req high while reg_ack
  is low. reg_ack rises at that edge and is high for one cycle.
- reg_rdata carries the read data in the cycle in which reg_ack is high, and is 0 for a
  write. It holds that value until the next acknowledge.
- Once it has sampled reg_ack high, the requester either drops reg_req or presents the
  next request. The unit never acknowledges in two consecutive cycles, so back-to-back
  requests are acknowledged every second cycle.
- A write takes effect at the edge at which reg_ack rises.
- A write to ERR_OP, ERR_TAG or ERR_REPEAT clears that count and no other, and its data is
  ignored (release 1.1). The count clears in the core a little later, and reads show the
  cleared count after the delay given in the specification, section Registers.

The register map, the reset values and the delay with which STATUS and the counts follow
the core are in the specification, section Registers.


Scan
====

scan_en must be 0 in functional mode. In shift mode both clocks run at 10 ns, scan_en is
1, and each chain shifts from its scan_in bit to its scan_out bit. scan_out is tied to 0
until scan insertion.


Reset behaviour at the ports
============================

Each reset acts on the ports of its clock: rst_n on op_ready, ld_ready, st_valid and
cmp_valid, and cfg_rst_n on reg_ack. Edges are counted on that clock from the change of
the reset pin. Edge 1 is the first rising edge at which the reset synchronizer samples the
new level. In simulation it is the first rising edge after the change, and in silicon a
change close to an edge can be taken one edge later.

- After the pin falls, the handshake outputs of its ports are low in each cycle from
  edge 3 on. A transfer can still complete at edges 1 to 3. It is accepted and then
  aborted with everything else, so an operation registered then never completes and a load row taken
  then is lost.
- After the pin rises, the handshake outputs stay low through the cycle that starts at
  edge 3. op_ready rises at edge 4 unless a hold applies, and reg_ack rises at edge 4 for a
  request held through the reset. An operation or register request held through the reset
  therefore completes its handshake at edge 5.
- Inputs of the ports in reset have no effect from edge 4 after the fall until the ports
  open again. A valid held high from the end of the reset is taken in the first cycle in
  which the unit's ready is high.
- After a reset the handshake outputs are 0, never unknown. cmp_id, cmp_error, st_tile
  and st_row are reset to 0 by the core reset and reg_rdata by the configuration reset.
  st_data is not reset. The payload outputs have meaning only with their valid or
  acknowledge.

A core reset alone leaves the register port working, and a configuration reset alone
leaves the core's ports working. What each reset does inside is in the specification,
section Resets. Both reset pins must stay low for at least four cycles of their clock,
with the clock running.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - case
     - outcome
   * - load row with a wrong ld_tile
     - taken as one of the LOAD's 16 transfers, dropped, counted in ERR_TAG, and the LOAD
       completes with cmp_error = 1
   * - load row whose ld_row this LOAD already wrote
     - written again (last one wins), counted in ERR_REPEAT, and the LOAD completes with
       cmp_error = 1. A row it never wrote keeps its previous contents
   * - load rows offered before their LOAD, or while no LOAD is current
     - not taken (ld_ready is low). They wait at the port, and the first 16 transfers
       after a LOAD is registered belong to that LOAD
   * - operations on one tile or accumulator back to back
     - each operation sees the complete effect of the earlier operations and none of a
       later one. No operation waits for a dependence, so the no-bubble rule holds for
       dependent pairs too (LOAD then DOT or STORE of that tile, DOT then STORE or DOT of
       its accumulator, ZERO then DOT or STORE)
   * - DOT then ZERO of its accumulator
     - the accumulator reads zero. The ZERO cancels the DOT's write-backs still in
       flight, and the DOT still completes in order
   * - LOAD into an accumulator after a DOT into it
     - the LOAD's rows wait (ld_ready low) until the DOT's write-backs have drained, then
       overwrite the words they write. Words of rows the LOAD never writes keep the DOT's
       result
   * - STORE or DOT of a tile, then LOAD of that tile
     - the earlier operation sees the old contents. The LOAD's rows wait while rows of a
       STORE are still in the store path
   * - DOT with op_src_a equal to op_src_b
     - legal. The tile is read as A and as B, and C += A x A' where A' is the same tile read
       in the B layout
   * - illegal operation between others
     - no effect on any tile. It completes in order with cmp_error = 1 and counts in
       ERR_OP
   * - operation offered during a store stall
     - registered once every access of the current operation is made or set up. It makes
       no bank access until the stall ends, and op_ready stays low behind it
   * - store rows after st_ready back-pressure
     - at most one later row transfers ahead of a refused row, so the last row of a STORE
       can follow the first row of the next. Each row transfers once with its st_tile and
       st_row, and never ahead of the row of an earlier STORE with the same tags
   * - completions of a short operation behind a long one
     - returned in issue order. A ZERO or an illegal operation after a DOT completes after
       the DOT
   * - register access during a core reset
     - completes normally. STATUS reads the old shadow until STATUS.core_reset sets, then
       0x0000_0006 (0x0000_0002 while MODE.enable is 0), and the counts read 0, as given in
       the specification, section Registers. A MODE write takes effect in the core once
       its reset ends. A count clear that the core takes in the reset leaves the count
       cleared by the reset, and one taken after it acts as usual
   * - register request during a configuration reset
     - acknowledged and performed only if reg_ack rises at edge 1 or 2 after the fall, and
       a write performed there is lost to the reset values. A request first sampled at
       edge 3 or later has no effect while reg_ack is held low. One still held when the
       port opens is then performed once. A count clear written close to the fall may act
       or be dropped
   * - read of a count while it changes
     - returns either the old or the new value, never a mix. A change is seen within the
       delay given in the specification, section Registers
   * - write to a count while it counts
     - the count restarts from the event of the clear's cycle, so a clear and an event in
       one cycle leave 1. Events between the acknowledge and the clear may be cleared with
       it; of these, only the event of the cycle before the clear is missing from both the
       last old count that reads show and the count after the clear
   * - read of a count just after a write to it
     - returns the count from before the clear. The cleared count is seen only after the
       delay given in the specification, section Registers
   * - configuration reset after a write to a count
     - the count is either cleared or left as if the write had not been made
   * - error count at 0xFFFF
     - stays at 0xFFFF until a core reset or a write to the count
   * - MODE.enable cleared while operations are pending
     - they finish and complete. No new operation is registered after the delay given
       under Issue port


Pin order
=========

The south pins follow the parity split. The even byte lanes (chunks 0, 2, 4 and 6) are in
the west half and the odd lanes in the east half. Within a lane each byte of ld_data sits
beside the same byte of st_data: ld_data bits 8b to 8b+7, then st_data bits 8b to 8b+7, for
each byte b in turn. The tags and handshakes are in the middle. Chunk c is bits 64c to
64c+63. Positions count from the west end.

.. list-table::
   :header-rows: 1
   :widths: 14 60 14

   * - positions
     - pins, west to east
     - lane
   * - 1 to 128
     - ld_data[0] to [7], st_data[0] to [7], ld_data[8] to [15], ... st_data[56] to [63]
     - chunk 0
   * - 129 to 256
     - ld_data[128] to [135], st_data[128] to [135], ... st_data[184] to [191]
     - chunk 2
   * - 257 to 384
     - ld_data[256] to [263], ... st_data[312] to [319]
     - chunk 4
   * - 385 to 512
     - ld_data[384] to [391], ... st_data[440] to [447]
     - chunk 6
   * - 513 to 532
     - ld_valid, ld_ready, ld_tile[3] to ld_tile[0], ld_row[3] to ld_row[0], st_valid,
       st_ready, st_tile[3] to st_tile[0], st_row[3] to st_row[0]
     - tags and handshakes
   * - 533 to 660
     - ld_data[64] to [71], st_data[64] to [71], ... st_data[120] to [127]
     - chunk 1
   * - 661 to 788
     - ld_data[192] to [199], ... st_data[248] to [255]
     - chunk 3
   * - 789 to 916
     - ld_data[320] to [327], ... st_data[376] to [383]
     - chunk 5
   * - 917 to 1044
     - ld_data[448] to [455], ... st_data[504] to [511]
     - chunk 7

The pin pitch and layer are given in the specification, section Floorplan. With the outline
frozen, the order and position of every pin on all four edges is listed in the Pin order
document (``doc/pin_order.rst``), which ``make pin-order`` writes from the pins stage's
database.
