==========================
Rewarewa-TMU specification
==========================

Rewarewa-TMU is the INT8 tile matrix unit of one core of a 64-core server CPU. The core
issues decoded tile operations on the west edge, the L1 moves 64-byte tile rows in and out
on the south edge, and a slow register port on the east edge carries mode, status and
error counts. We build it as one flat ASAP7 hard macro at 1.1 GHz (909 ps) with ten SRAM
macros and about 60,000 standard cells (first trial synthesis, see Floorplan).

Eight 1 KB register tiles sit in eight single-port banks and two 16x16 INT32 accumulator
tiles in two two-port banks. A grid of four K-groups by four columns forms the dot
products. Each cell sums four INT8 products, and each column adds its K-group sum into the
accumulator. The column count is the localparam ``COLUMNS`` of the top module ``tmu``.
Only ``COLUMNS = 4`` is implemented. The sequencer, the operand registers and the
rotations are written for four columns and the RTL does not check the value, so changing
it alone does not give a working unit. The floorplan is also built for four columns.

What a neighbour sees at the ports is given in the Interface description. This document
covers the design behind the ports, its floorplan and its clocking.


Operations
==========

.. list-table::
   :header-rows: 1
   :widths: 8 10 50 16

   * - op_code
     - operation
     - effect
     - bank cycles (register tile / accumulator)
   * - 0
     - LOAD
     - writes the 16 rows that arrive on the load port into tile op_tile
     - 16 / 64
   * - 1
     - STORE
     - sends the 16 rows of tile op_tile out on the store port
     - 16 / 64
   * - 2
     - ZERO
     - clears tile op_tile
     - 16 / 1
   * - 3
     - DOT
     - adds A x B into accumulator op_tile - 8, with A = tile op_src_a and B = tile op_src_b
     - accumulator only, 272

Tiles 0 to 7 are register tiles and tiles 8 and 9 are the accumulators. An operation is
illegal if op_tile is 10 or more, or if it is a DOT with op_tile below 8. The source
fields cannot be illegal, and a DOT may name one tile as both A and B. An illegal
operation makes no bank access and changes nothing. It takes one issue cycle, completes in
order with cmp_error set and counts in ERR_OP. LOAD, STORE and ZERO ignore op_src_a,
op_src_b, op_sign_a and op_sign_b.

A is 16 rows by 64 bytes (M by K). B has 16 rows of 64 bytes, where row j holds the K
values 4j to 4j+3 for each of the 16 output columns. With A[m][k] byte k of row m of
tile op_src_a and B[j][x] byte x of row j of tile op_src_b, a DOT computes::

    C[m][n] = C[m][n] + sum over k = 0..63 of A[m][k] * B[k/4][4n + k%4]

A bytes are sign-extended when op_sign_a is 1 and zero-extended when it is 0, and B bytes
follow op_sign_b in the same way. Every group of four products is summed exactly, and the
sums accumulate modulo 2^32 without saturation. C[m][n] is the INT32 at bytes 4n to 4n+3
of accumulator row m, little endian. An accumulator row therefore has the same 64-byte
format as a register tile row, and both kinds of tile move through the same ports.


Tile and accumulator layouts
============================

A row is divided into eight chunks of 64 bits. Chunk c holds bytes 8c to 8c+7, which are
bits 64c to 64c+63 of ld_data and st_data.

Register tiles
   Tile t, row r occupies word 16t + r in each tile bank. Chunk c of the row is stored
   in bank (c + 2r) mod 8. The skew puts the four B rows that a DOT cycle needs in four
   different bank pairs, and it keeps each chunk in a bank of its parity (even chunks
   in even banks).

Accumulators
   Accumulator a (tile 8 + a), row m and pass np map to word 64a + 4m + np of both
   accumulator banks. Bank 0 holds columns 4np and 4np+1 (row chunk 2np) and bank 1 holds
   columns 4np+2 and 4np+3 (row chunk 2np+1). The write mask is tied to all ones, so each
   write is a whole word.

Zero flags
   Each accumulator has 64 word flags, one for each word index 4m + np, covering both
   banks. An accumulator ZERO sets all 64 in one cycle. A set flag makes its word read as
   zero in the forward select and on the store path, including the last-word bypass. A
   flag is cleared when a DOT write-back or a LOAD writes its word, and a core reset
   clears all flags.

The memories are behind the wrappers ``tmu_tile_bank`` (``fakeram7_128x64``) and
``tmu_acc_bank`` (``fakeregfile_128x64``, both clock pins on ``clk``). The kit ships no
usable simulation model for either macro, so the project keeps behavioural models
for simulation. A read updates the read data on the clock edge, and the read data holds
until the next read, through writes and idle cycles. The design never reads and writes one
word in the same cycle.


The parity split
================

Every 512-bit flow splits into an even half and an odd half that never meet:

- In a DOT cycle at pass np and K block kb, K-group g of column j needs bytes 16np + 4j to
  16np + 4j + 3 of B row 4kb + g. That is chunk 2np + j/2, held in bank
  2((np + g) mod 4) + j/2. Columns 0 and 1 read only even banks and columns 2 and 3 only
  odd banks, one bank for each K-group, so the eight banks are all different.
- A load or store row sends its even chunks to even banks and its odd chunks to odd banks,
  rotated by the row number within each half.
- For block kb, K-groups 0 and 1 use chunk 2kb of A row m and K-groups 2 and 3 use chunk
  2kb + 1. They sit in bank pair (kb + m) mod 4, that is banks 2((kb + m) mod 4) and
  2((kb + m) mod 4) + 1. The A-row register keeps the raw bank words, and each column's A
  select picks the pair directly, so A needs no unskew.
- Accumulator bank 0 serves columns 0 and 1 and the even chunks. Bank 1 serves columns 2
  and 3 and the odd chunks.

Each rotation is therefore a 4:1 mux of 64-bit words among the four banks of one parity.
Only the A broadcast (64 bits in each direction) and control cross the middle of the die.
With two columns the B chunk's parity would alternate with np and B would cross the
middle, which this floorplan does not provide for.


Pipeline
========

DOT walk
--------

The sequencer walks a DOT as follows. For each A row m = 0 to 15 there is one A-fetch
cycle, in which all eight banks read word 16 src_a + m into the A-row register. Then for
each pass np = 0 to 3 and K block kb = 0 to 3 (kb innermost) there is one B cycle, in
which bank b reads word::

    16 src_b + 4 kb + ((b/2 - np) mod 4)

A DOT therefore takes 16 x (1 + 64/COLUMNS) = 272 bank cycles at four columns (528 at
two). A tile multiply keeps the banks busy in every cycle, so the sustained rate is one
DOT every 272 cycles.

Stages
------

An access made at edge x (the banks take its S0 address at x) moves one stage at each
edge. The table gives the edge at which each stage's registers load.

.. list-table::
   :header-rows: 1
   :widths: 6 8 66

   * - stage
     - edge
     - work
   * - S0
     - x-1
     - The sequencer registers bank addresses, enables and the rotate amount in the S0
       access register. The first access of a STORE, ZERO or DOT skips S0 and is decoded
       straight from the issue register. A LOAD's write access is set up in S0 from the
       tags of its row in the south input register.
   * - S1
     - x+1
     - Banks read at x. The read data is captured in the bank data register beside each
       bank.
   * - S2
     - x+2
     - In each half the B rotation fills each column's B operand register, and each
       column's A register takes its A select from the A-row register. Each byte is
       registered with its ninth (sign) bit already extended by op_sign_a or op_sign_b,
       144 bits for each operand and column, so no sign flag fans out into the grid. A
       fetch access loads the A-row register instead.
   * - S3
     - x+3
     - Four exact 17-bit products per cell.
   * - S4
     - x+4
     - Cell sum of the four products (19 bits).
   * - S5
     - x+5
     - Column reduce of the four K-groups (21 bits).
   * - S6
     - x+6
     - Accumulate. The forward select takes the accumulator word for kb = 0, or the
       column's running sum for kb = 1 to 3, and adds the reduce result in one cycle
       (32 bits).
   * - S7
     - x+7
     - Write-back to both accumulator banks, once per pass, for the kb = 3 item.

The accumulator word of a pass (index 64a + 4m + np in both banks) is read at the edge at
which its kb = 0 item leaves the bank data registers (x+2). The word's zero flag is taken
with the read and applied when the word enters the accumulator word register at x+3, which
holds it until S6. The last kb = 0 item of a DOT is its fourth access from the end, so all
accumulator reads of a DOT are made by the DOT's last tile-bank read and the read port is
free for the next operation. The single-cycle loop of S6 (forward select and 32-bit add)
is one of the paths that set the clock.

Load and store paths
--------------------

A load row that transfers at edge a is captured in the south input register at a. At a+1
its write access is set up in S0 and the row moves to the load register beside the banks.
It passes the write rotation and is written at a+2. A register tile row is written to all
eight banks at once. An accumulator row is written 128 bits a cycle, word np at edge
a+2+np in both banks. Its data comes from the write rotation outputs of tile banks 0 and
1, rotated by minus np, so accumulator bank 0 takes chunk 2np and bank 1 chunk 2np+1. An
accumulator LOAD therefore takes one row in four cycles, and its last write is five edges
after its 16th row transfers.

A register tile row read at edge x is in the bank data registers at x+1. It passes the
read rotation that also feeds the B operands and is in the south output register at x+2.
An accumulator row takes four reads of both banks (np = 0 to 3). The first three words wait
in three assembly registers, and the last word goes straight from the banks into the
output register. Each word is masked by the zero flag taken with its read, on the same
flag path as the DOT reads.

Store latency
-------------

For a STORE registered at edge E, the first access is at E+1:

- Register tile: reads at E+1 to E+16, row r in the output register from edge E+3+r.
- Accumulator: row m read at E+4m+1 to E+4m+4, and in the output register from edge
  E+4m+5.

The first row is thus on the pins 3 cycles (register tile) or 5 cycles (accumulator)
after the STORE is registered. The rule a neighbour may rely on is the bound of 5 cycles
for both kinds of tile. The condition on st_ready under which it holds is stated in the
Interface description. Two paths carry this bound: issue register to bank address, and
accumulator bank to the south output register.


Issue and sequencing
====================

The issue register holds the current operation. op_ready is a flop, and its next state
uses op_valid at the pin, so that one free slot never takes two operations. An operation
registered at edge E makes its first bank access at edge E+1. The first access is decoded
from the issue register, and every later one is set up in S0 one edge before it is made.

op_ready rises once every access of the current operation is made or waits in S0, or when
a single-access operation (accumulator ZERO) waits with S0 empty. Without a stall the last
access enters S0 at L-1 and is made at L, so the next operation is registered at L and
makes its first access at L+1, with no gap. op_ready stays high after an accumulator ZERO
is registered, and a DOT behind it is registered one cycle later.

.. list-table:: Edge L of the last bank access, for an operation registered at edge E
   :header-rows: 1
   :widths: 20 40

   * - operation
     - L
   * - LOAD, register tile
     - two edges after its 16th row transfers
   * - LOAD, accumulator
     - five edges after its 16th row transfers
   * - STORE
     - E+16 (accumulator E+64)
   * - ZERO
     - E+16 (accumulator E+1)
   * - DOT
     - E+272
   * - illegal operation
     - E+1 (no access, one issue cycle)

A LOAD's accesses come from its rows. Its last access enters S0 one edge after its 16th
row transfers (four edges for an accumulator), early enough to raise op_ready with no gap.

An illegal operation never enters the issue register. It takes a completion entry that is
already marked done with cmp_error set, and op_ready stays high. ERR_OP counts it one
cycle later from a registered flag, to keep the count off the issue input path.

op_ready is also held low while:

a. No completion queue entry would be free after the edge.
b. MODE.enable as seen by the core is 0.
c. The core logic is in reset.
d. The store port made a swap at the edge before (see Store skid and stall). This holds
   op_ready low for that one edge.

Apart from d, a store stall does not lower op_ready (see Hazards). When none of a to d
applies and op_valid is high, the next operation is registered at edge L. This is the no-bubble rule,
and it makes consecutive DOTs register 272 cycles apart.


Hazards
=======

Operations reach the banks one at a time, in issue order, and each operation sees the
complete effect of the earlier ones. No operation waits for a dependence. The first access
of a dependent operation is in the cycle after its producer's last access, as for an
independent one. Pipeline order makes this safe:

- A LOAD's last write is at edge L and the next operation's first read at L+1.
- A DOT's accumulator reads are done by its last tile-bank read (see Stages).
- A DOT's write-backs trail its reads by seven edges. A following STORE reads word
  4m + np at its access 4m + np + 1, and a following DOT reads it in pass (m, np), so
  word 63, which is written last, is read last, tens of cycles after its write-back.
- An accumulator ZERO cancels that accumulator's write-backs stage by stage. Every item of
  that accumulator between the bank outputs and S6 loses its write-back at the ZERO's
  access, so DOT then ZERO of one accumulator leaves zeros. A cancelled DOT still
  completes at its last item's S7. Write-backs into the other accumulator go on.
- An accumulator LOAD holds ld_ready low until all earlier DOT write-backs have drained,
  because its rows may arrive in any order and both use the write port. This is a
  write-after-write wait, not a dependence.
- A LOAD holds ld_ready low while any row of an earlier STORE is still in the store path,
  so a LOAD does not run during a store stall.

While a store stall holds the front end (below), no operation makes a bank access, and
op_ready is lowered only by hold d of Issue and sequencing. Once the current operation's last access waits in S0, one more
operation can be registered. Its first access moves into S0 if S0 is empty, and otherwise
it waits in the issue register with op_ready low behind it. So at most one access waits in
S0 and one operation in the issue register. The earlier operation loses nothing, because
the issue register is overwritten only after that operation's last access is in S0.


Store skid and stall
====================

The store port ends in the output register O (st_valid, st_tile, st_row and st_data) and
one skid row S behind it. st_ready at the pin goes to a registered copy (ready_seen) and
to the st_valid flop, and to nothing else. The 520 payload flops use only registered
information. At each edge, in priority order:

1. Swap. If S holds a refused row (skid_valid and not ready_seen), O takes S and S takes
   O (skid_valid takes st_valid). st_valid is set, and so is held, which marks a row
   brought back to O.
2. Advance. Otherwise, if a new row arrives from the store pipeline and no held row waits
   in O (held and st_valid), O takes it and S takes O (skid_valid takes st_valid).
   st_valid is set.
3. Hold. Otherwise O keeps its row, skid_valid is cleared, and st_valid becomes st_valid
   and not st_ready. held is cleared by the next advance, and it counts only while
   st_valid is high, so a held row that has transferred holds nothing.

After a swap or an advance, S holds the row that O showed in the cycle before, and
ready_seen says whether that row was taken, so a refused row returns to O from S. A
refused single row simply stays in O with st_valid high. A row that a swap brings back
stays in O until it transfers, apart from further swaps with the one row in S, and no new
row enters meanwhile. So at most one later row transfers ahead of a refused row, whatever
the pattern of st_ready. The rows of a STORE therefore leave in order apart from
neighbours that trade places, and the last row of a STORE can follow the first row of the
next one. Rows with the same st_tile and st_row from two STOREs lie at least 15 rows apart
in the store path, so they always transfer in the order of their STOREs, whatever
operations come between.

The stall is the swap condition, one cycle after st_ready falls, or a held row waiting in
O. While it holds, the
sequencer, all tile-bank accesses and accumulator reads, the bank data registers, the
zero-flag updates and the store-path stages ahead of O keep their state. The only move is
a waiting first access, which may enter an empty S0. This holds back the next operation's
first access, flag update and bank data capture until the STORE's rows are safe. The grid
stages after S2 and the accumulator write-backs keep running with a bubble. The banks keep
their read data while they are not read, so the held bank data registers and bank outputs
stay intact.

A stall at the edge that registers a STORE, or at a later edge before its first row
reaches O, makes that row one cycle late. A swap stalls at an edge after a refusal, where
the latency rule of the Interface description does not apply. A held row waiting in O
stalls at the edge after its swap although st_ready may have been high at the swap, and
at later edges only after a further refusal. For that one edge after a swap op_ready is
held low (hold d), so no operation is registered there, and a STORE registered at E with
st_ready high at every edge from E-1 meets no stall until its first row is in O. The
stall after a swap cannot be left out within the port: at that edge the port does not
know whether the held row transfers, and a new row entering O behind it would either
become a second row passing it or need st_valid to fall after a refusal.


Completion credits
==================

Completions return in issue order, one for each operation, through a queue of four
entries and the completion output flops, which hold a fifth completion. An entry is
reserved at the edge that registers an operation, legal or not. It is marked done when the
operation finishes, and it moves into the output flops once it is at the head of the queue
and the flops are empty or transferring. op_ready is raised only if a queue entry is free
after the edge, so at most four completions wait in the queue and a fifth can be on
cmp_valid. STATUS counts the entries in use, queue and output flops together, from 0 to 5.
cmp_ready drives the hold enable of the output flops and the pop of the queue directly.

An entry is marked done:

- For a LOAD, at its last bank write.
- For a STORE, one cycle after its 16th row transfers at the store port. Transfers are
  counted from registered copies of st_valid and st_ready, so st_ready reaches only two
  flops.
- For a ZERO, at its last write (an accumulator ZERO when its flags are set).
- For a DOT, at the S7 of its last item, whether or not a ZERO cancelled its write-backs.
- For an illegal operation, when it is registered. Its completion still leaves behind all
  earlier ones.


LOAD end and faulty rows
========================

A LOAD counts accepted transfers and ends after 16, whatever their tags, so a
faulty row cannot hang the unit. For each transfer:

- If ld_tile differs from op_tile, the row is dropped (nothing is written) and ERR_TAG
  counts it. A dropped row does not count as a write of its ld_row.
- If ld_row was already written by this LOAD, the row is written again, the last write
  wins and ERR_REPEAT counts it.
- Otherwise the row is written.

ERR_TAG and ERR_REPEAT count a row in the cycle after it transfers, from its tags in the
south input register. The count of a row that transfers at edge a changes at edge a+1.

A LOAD with any dropped or repeated transfer completes with cmp_error set. Rows that the
LOAD never wrote keep their previous contents, and an accumulator word keeps its zero flag
if it was not written. Rows may arrive in any order for both kinds of tile. The port-level
rules for ld_ready are in the Interface description.


Registers
=========

The register file lives in the configuration domain (``cfg_clk``). reg_addr is a byte
address, and the registers sit on multiples of 4. An address with bits [1:0] not zero, or
not in the table, is unmapped. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 7 12 8 10 60

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - MODE
     - RW
     - 0x0000_0001
     - [0] enable. At 1 the unit takes operations.
   * - 0x04
     - STATUS
     - RO
     - 0x0000_0000
     - [0] busy (a completion entry is in use), [1] core_reset (core logic in reset),
       [2] enable as seen by the core, [6:4] completion entries in use (0 to 5)
   * - 0x08
     - ERR_OP
     - RWC
     - 0x0000_0000
     - [15:0] illegal operations
   * - 0x0C
     - ERR_TAG
     - RWC
     - 0x0000_0000
     - [15:0] load rows dropped for a wrong tile tag
   * - 0x10
     - ERR_REPEAT
     - RWC
     - 0x0000_0000
     - [15:0] repeated load rows
   * - 0x14
     - INFO
     - RO
     - 0x0000_0284
     - [3:0] COLUMNS (4), [7:4] register tiles (8), [11:8] accumulators (2)

RWC marks a count that a write clears, whatever the data (release 1.1). A write to a
read-only or unmapped address is acknowledged and ignored. A read of an unmapped address
returns 0.

The error counts live in the core domain. They saturate at 0xFFFF. A core reset clears all
three, and a write clears one (see Count clears below). Before release 1.1 the counts were
cleared only by a core reset. STATUS and the three counts reach the configuration domain
through a copy loop that never stops. The configuration side toggles a request, which
crosses into ``clk`` through a synchronizer. The core side then captures STATUS and the
counts into a hold register and toggles an acknowledge, which crosses back. On the
synchronized acknowledge the configuration side copies the hold register into its shadow
and toggles the request again. A read returns the shadow at once, so it never sees a
half-updated count.

A read is made at the ``cfg_clk`` edge at which reg_ack rises, and the delays below count
to that edge. In the worst case a change in the core just misses a capture. It then waits
for the acknowledge of that round to reach ``cfg_clk`` and for one more round (request
into ``clk``, acknowledge into ``cfg_clk``). Each of these crossings takes up to three
edges of its destination clock, or four when the first synchronizer stage samples late. A
change is therefore seen by any read made at least 4 ``clk`` cycles plus 8 ``cfg_clk``
cycles (44 ns) after it.

The hold register changes only at a capture that answers a request toggle, and the
acknowledge follows the synchronized request through a core reset, so one round is in
the loop at any time and the figures above hold across resets. A configuration reset
clears the shadow and restarts the loop. The first match after it only toggles the
request, so the first copy that lands holds a capture made after the reset, and until
then STATUS (apart from core_reset) and the counts read 0. From that copy on the 44 ns
figure holds again.

STATUS.core_reset comes from a separate synchronizer of the core's reset state, and reads
complete while it is set. The loop runs on through a core reset, and its captures there
hold the core's reset state. A capture made in the reset comes at least one ``clk`` cycle
after the reset state changes, so its acknowledge reaches ``cfg_clk`` no sooner than
STATUS.core_reset sets, and until then reads return the old shadow. A read in the first
``cfg_clk`` cycle after it sets can still return the old shadow. From then on the shadow
is held at no counts, nothing busy or in use, and the enable of MODE itself, until the
first copy after the core leaves reset. While it is held, STATUS reads 0x0000_0006
(0x0000_0002 while MODE.enable is 0) and the counts read 0. A core reset shorter than one
``cfg_clk`` cycle may not show in STATUS.core_reset at all.

MODE.enable reaches the core through a two-flop synchronizer and is used only between
operations, as hold (b) on op_ready. A running operation always finishes.

Count clears
------------

A clear rides the copy loop. A write to ERR_OP, ERR_TAG or ERR_REPEAT sets a bit of
clear_pending in the register port (bit 0 ERR_OP, bit 1 ERR_TAG, bit 2 ERR_REPEAT). At the
next copy edge, the one that toggles the request, clear_sent takes clear_pending together
with a write of that same edge, and clear_pending is emptied. clear_sent changes only with
the request toggle, so the core can take it as held data. The hold register's gated clock
loads it into clear_taken at the capture, and the clear acts in the ``clk`` cycle after
the capture, for that one cycle only. The change adds ten flops: clear_pending, clear_sent
and clear_taken of three bits each, and the flop that marks the cycle after a capture.

A clear restarts the count from the event of its own cycle. A clear and a count event in
the same ``clk`` cycle leave the count at 1, so no event is lost, and a clear at 0xFFFF
gives 0, or 1 with an event. Writes to two counts in one round clear both in the same
cycle. A write to a count whose clear has not left the register port yet merges with it.

The hold register loaded at the capture that takes the clear still holds the old count: the
events up to the ``clk`` cycle before the capture. The count takes the event of the capture's
own cycle after that copy, and the clear removes it in the next cycle. So the last old count
that a read can show and the count after the clear together miss exactly one event, the one
of the capture's cycle, where there was one; every event from the clear's own cycle on is in
the new count. The cleared count is captured one round later and reaches the shadow with that round's
acknowledge. In the worst case the write's acknowledge comes one ``cfg_clk`` cycle after a
copy edge, and the clear waits for the end of that round (4 ``clk`` plus 3 ``cfg_clk``
cycles, the round less the cycle already gone). The round that carries the clear and the
round after it take 4 ``clk`` plus 4 ``cfg_clk`` cycles each. The cleared count is
therefore seen by any read made at least 12 ``clk`` cycles plus 11 ``cfg_clk``
cycles (66 ns) after the acknowledge. The clear itself acts in the core within 9 ``clk``
plus 3 ``cfg_clk`` cycles (24 ns) of the acknowledge, so events in that time may be
cleared with it. A round takes at least 2 ``clk`` plus 2 ``cfg_clk`` cycles, and two whole
rounds lie between the acknowledge and the first shadow with the cleared count, so a read
made less than 4 ``clk`` plus 4 ``cfg_clk`` cycles (23 ns) after the acknowledge
still returns a count captured before the clear.

The bench's registers run reads each cleared count back to back from the cycle after the
acknowledge, over 45 clears at every phase of the copy loop. In RTL simulation, where no
synchronizer samples late, the last read with the old count started 37.5 ns after the
acknowledge and the slowest first read with the cleared count 47.5 ns after it. The same run
accounts for every event across a clear in 18 trials, six a count, with events in
consecutive cycles: it reads the count back to back from the acknowledge until it falls,
takes the last old count, and checks that the count after the clear holds every later event
but the one of the capture's cycle. Where the events around the capture did not come in
consecutive cycles, the capture's cycle is known only within two, and the trial allows
either count. In RTL simulation 15 of the 18 trials were conclusive (ERR_OP 6, ERR_TAG 5,
ERR_REPEAT 4).

A core reset clears the counts, and the copy loop runs on through it. A clear that the
core takes while its logic is in reset does not act, because the reset has cleared the
count already, and one taken after the reset acts as above, within 24 ns of its
acknowledge. In every case the count holds no event from before the reset.

A configuration reset empties clear_pending and clear_sent and so drops every clear that
the core has not taken. The count then keeps its value, as if the write had not been made.
A clear that has reached clear_sent is always taken first. clear_sent and the request
toggle leave the same ``cfg_clk`` edge, each crossing path is bounded to 909 ps, and the
core captures at the fourth ``clk`` edge after the toggle arrives at the latest, 4.55 ns
after the copy edge in all. The reset changes clear_sent at a later ``cfg_clk`` edge, 5 ns
after the copy edge at the earliest, which leaves 0.45 ns.


Clock domains and crossings
===========================

``clk`` (909 ps) and ``cfg_clk`` (5 ns) are asynchronous. Each crossing goes through
``tmu_sync`` (two flops, no reset) or is held data qualified by a synchronized toggle:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 40

   * - signal
     - from
     - to
     - scheme
   * - rst_n
     - pin
     - ``clk``
     - reset synchronizer
   * - cfg_rst_n
     - pin
     - ``cfg_clk``
     - reset synchronizer
   * - MODE.enable
     - ``cfg_clk``
     - ``clk``
     - synchronizer, used only between operations
   * - copy request toggle
     - ``cfg_clk``
     - ``clk``
     - synchronizer
   * - copy acknowledge toggle
     - ``clk``
     - ``cfg_clk``
     - synchronizer
   * - STATUS and counts (hold register to shadow)
     - ``clk``
     - ``cfg_clk``
     - held data, loaded only on the synchronized acknowledge
   * - count clears (clear_sent to clear_taken, release 1.1)
     - ``cfg_clk``
     - ``clk``
     - held data, loaded only by the hold register's gated clock on the synchronized request
   * - core reset state
     - ``clk``
     - ``cfg_clk``
     - synchronizer

Each crossing path is bounded by a maximum delay of 909 ps, and each reset pin to the first
stage of its synchronizer by 450 ps. None of them has a hold check. The hold register is
stable for at least one ``cfg_clk`` cycle before the shadow loads it, so the bound leaves
a wide margin. clear_taken loads clear_sent two or more ``clk`` cycles after the request
toggle that clear_sent travels with, and clear_sent changes again no sooner than the next
copy edge or a configuration reset (see Count clears).


Resets
======

Each reset pin passes through a two-flop synchronizer in its domain. ASAP7 scan flops
have no asynchronous reset, so every reset is synchronous and the clocks must run during
reset. The synchronizers, the data registers and the status copy loop's acknowledge, hold
register and clear bits have none. The synchronized reset clears the handshake output flops (op_ready,
ld_ready, st_valid and cmp_valid in ``clk``, reg_ack in ``cfg_clk``) directly. The logic
behind them is reset one cycle later through one more flop stage, and it is released one
cycle after the handshake flops' reset releases. The handshake flops stay low until that
logic is out of reset. So a port never accepts a transfer while the logic behind it is in
reset, and each output is a plain flop output, timed with no exception. A transfer that
completes in the synchronizer's delay after the pin falls is accepted and then aborted
with everything else. The exact port window is in the Interface description.

Core reset alone
   The current operation is aborted. The issue, load, store and completion paths are
   emptied, with no completion for the operations in them. Zero flags and error counts are
   cleared. op_ready and ld_ready stay low until the reset ends. cmp_id, cmp_error,
   st_tile and st_row are reset to 0, and st_data is not reset. Tile and accumulator
   contents are undefined afterwards, so a tile must be loaded or zeroed before it is
   used. The register port keeps working, with STATUS.core_reset set and the counts
   reading 0. A MODE write during the reset takes effect in the core once the reset ends.

Configuration reset alone
   The register port returns to its reset values. MODE reads 1 again, the shadow and
   reg_rdata are cleared and the copy loop starts over. Operations in the core run on
   undisturbed. If MODE.enable was 0, the core sees 1 within the synchronizer delay and
   takes operations again.


Clock gating and scan
=====================

Clock gates are the kit's ICG behind ``tmu_clock_gate``, with the test enable on
``scan_en``. The RTL has 40 gates:

.. list-table::
   :header-rows: 1
   :widths: 50 10

   * - group
     - gates
   * - south input register and load register beside the banks
     - 2
   * - bank data registers, one per bank
     - 8
   * - A-row register
     - 1
   * - A and B operand registers, one per column
     - 4
   * - product, cell sum, reduce and accumulate registers, one each per column
     - 16
   * - accumulator word register
     - 1
   * - store assembly registers, one per word
     - 3
   * - store output register and skid row
     - 2
   * - status hold register and clear_taken (core side)
     - 1
   * - status shadow and reg_rdata
     - 2

Each gate has a functional enable. A gate whose
enable is tied high would leave its registers untimed in the flow's timer. The macros'
clock pins are not gated, because the macro enables stop them.

All flops become scan flops after synthesis. There are 16 chains, 0 to 14 on ``clk``
and 15 on ``cfg_clk``, each of at most about 600 flops and one clock. They are stitched in
placement order within clock-gate groups: a chain takes the flops of one gate from south to north
before it moves to the next gate, because a scan hop between two gated branches sees their skew as a
hold miss. No chain ends on a synchronizer's first stage. ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]`` are ports of the RTL, and ``scan_out`` is tied
low until insertion. In shift mode both clocks run at 10 ns (100 MHz).


Floorplan
=========

Outline
-------

The plan sized the core from an estimate of the cell count:

.. list-table::
   :header-rows: 1
   :widths: 50 14

   * - item
     - area (um^2)
   * - 8 tile banks, 16.72 x 21.6 um
     - 2,889
   * - 2 accumulator banks, 8.36 x 33.6 um
     - 562
   * - about 50,000 standard cells at 0.13 um^2 (estimate)
     - 6,500
   * - total
     - about 9,950

At 46% utilization that core needs about 21,600 um^2, which at 1.6:1 is 186 x 116 um,
with the long edge on the south. The band and channel widths below are derived for this
outline and kept for reference.

First trial synthesis replaced the estimate. It ran on the RTL before two later timing
fixes:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - first trial synthesis
     - result
   * - cells, flat
     - 60,137
   * - flops, flat
     - 6,847
   * - clock gates, flat
     - 40
   * - SLVT share of cells, flat
     - 22%
   * - cells, hierarchical
     - 64,567
   * - 16 dot cells, hierarchical
     - 41,712 (2,607 each)

First trial placement gave a core of 201.4 x 125.8 um at 46% utilization and 1.6:1.

COLUMNS may move within 2 to 4 (a divisor of 16), and the DOT cycle count follows it.
Halving the grid and the reduce for ``COLUMNS = 2`` gives an estimate of about 39,000
cells. We keep four columns, because 60,137 is nearer the planned 50,000 than the
two-column estimate is.

The outline is fixed at RTL freeze (commit b74d135 is the last RTL change, and the freeze
holds from the commit that fixed the outline in ``flow/floorplan.tcl``). The die is
203.958 x 128.25 um; the core, 1.08 um inside it, is 201.798 x 126.09 um (3,737 sites by
467 rows), the size that 46% utilization at 1.6:1 gave for the frozen RTL's cells and
macros. The floorplan stage stops if the cells would fill more than 50% of it.

Halves and bands
----------------

The west half holds the even banks, the even lanes, grid columns 0 and 1 and accumulator
bank 0, and the east half the odd ones. The bands from south to north are:

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 40

   * - band
     - height (um)
     - contents
     - set by
   * - I/O
     - 6
     - load input, store output and skid registers (about 1,560 flops) in pin order
     - about 570 um^2 of flops along 186 um at 50% density
   * - write rotation
     - 15
     - load register (512 flops) and the write rotation
     - about 512 wires across each half's midline at 35 usable horizontal tracks per um
   * - bank
     - 26
     - eight tile banks with halos, channels between mirrored pairs
     - bank height 21.6 um plus halos
   * - read rotation
     - 15
     - read rotation and the accumulator store assembly registers
     - as the write rotation
   * - operand
     - 10
     - A-row register, each column's A select and B operand register, with the issue port and
       sequencer at the west end
     - about 1,500 flops, and 128 A broadcast wires across the middle
   * - grid and accumulate
     - 44
     - four K-group rows of each column, reduce and accumulate, both accumulator banks,
       register block and synchronizers at the east edge
     - the remaining cells, and the 33.6 um accumulator banks

Band heights follow the wires rather than the cells. Each half's rotation crosses the
half's midline with about 256 bits in each direction. Over a bank only M6 runs horizontally,
with about 290 usable tracks in a bank's height, so neither rotation can cross over the
banks and each gets a separate band in the cell rows. The global route congestion report
of each placement run checks this.

Each accumulator bank stands upright at the south edge of the grid and accumulate band,
between its half's two columns. Its last store word goes from the bank to the output
register in one cycle over about 70 um, so it sits as close to its south lanes as the
accumulate logic allows.

Bank band
---------

Eight banks take 133.8 um of the 186 um width. The banks are mirrored in pairs so that two
pin edges face each other across one shared channel, four channels in all. A channel holds
the bank data registers, address and enable flops of two banks (2 x 73 scan flops), two
clock gates, up to about 220 hold cells and the taps. That is about 68 um^2, or a little
over 6 um of rows beside a 21.6 um bank at 50% density. With 2 um halos on the pin edges a
channel is about 10 um wide, and four channels take 40 um. The remaining 12 um covers 1 um
halos on the other bank edges and the gap at the midline. The halos are set in the
floorplan script and held by the floorplan check.

Pins
----

The 1,044 south pins are on M5 at a pitch of three tracks (0.144 um), about 150 um
centred on the edge. Their order is in the Interface description. The roughly 1,560 load,
store and skid flops sit within a few microns of their pins. The issue, completion and
scan pins are on the west edge next to the sequencer, the register port with cfg_clk and
cfg_rst_n on the east edge, and clk and rst_n at the middle of the north edge. West and
east pins are on M4.

Power grid
----------

The grid uses M1 and M2 rails along the rows, straps on M5 to M7, and top straps on M8 and
M9. The block's supply pins are its M9 straps. Each macro gets M5 straps over its M4 supply
pins. Signals route on M1 to M7. Static IR drop must stay within 2% per rail (14 mV of
0.7 V), counting 3 mW for each tile bank and 4 mW for each accumulator bank.

The workload draws about 105 mW at TT, some 6 uA per square micron over the core, and a
bank three times that density. Releases 1.0 and 1.1 used one pitch everywhere:

=====  ===========  ===========  ===========================================
layer  width (um)   pitch (um)   role
=====  ===========  ===========  ===========================================
M1/M2  0.018        0.54         rails on the cell rows
M5     0.12         5.4          upright, from the rails (1.08 over a bank)
M6     0.288        5.4          across
M7     0.544        10.8         upright
M8     1.6          10.8         across
M9     1.6          10.8         upright, the block's supply pins
=====  ===========  ===========  ===========================================

The first grid had half that density on M5 to M7 and a 32.4 um pitch on M8 and M9. On run
3's layout it dropped 9.8%, most of it on M7 straps that carried 21.6 um of rows over
32.4 um to the next M8 strap.

Release 1.1's drop, read from the sign-off's voltage maps of run 15 in regions of 25.5 x
32.1 um, was highest at the accumulator banks and low in the north half:

==================================  ===============  ===============
rows (north to south)               VDD drop (mV)    VSS drop (mV)
==================================  ===============  ===============
y 96 to 128 um, grid band           1.7 to 2.6       1.7 to 2.6
y 64 to 96 um, accumulator banks    2.0 to 11.9      2.0 to 11.5
y 32 to 64 um, operand band, banks  6.3 to 7.7       4.1 to 8.0
y 0 to 32 um, I/O band, banks       4.0 to 6.2       6.7 to 7.1
==================================  ===============  ===============

Its global route had 564 gcells at 100% and 2,556 above 90%, almost all of them in the
south half (y below 64 um), about 30 full gcells in each 25.5 um column, and 61 beside
the accumulator banks. Over a bank only M6 runs across, and each half's rotation crosses
the bank band there.

Release 1.2 sets the pitch by band. M8 and M9 stay as they were, so the block's pins and
abstract do not change:

=========================================  ==============================================
band                                       change
=========================================  ==============================================
accumulator banks                          one more M7 pair over each bank, about halfway
                                           between the grid's own, each strap centred on a
                                           gcell boundary, joined to M6 and M8
tile banks, y 14 to 47 um                  M6 at 10.8 um over the banks: the pairs at
                                           23.9 and 34.7 um are cut at the banks' edges,
                                           and stay whole between them
elsewhere                                  as before
=========================================  ==============================================

A tile bank's M5 straps (1.08 um) carry its 3 mW up to M6. With the pairs at 18.5, 29.3 and
40.1 um kept, every M5 strap reaches M6 within 5.4 um of either end of the bank. On release
1.1's layout and power, the sign-off's drop analysis of this grid (run 16) gave:

==================================  ===============  ===============
rows (north to south)               VDD drop (mV)    VSS drop (mV)
==================================  ===============  ===============
y 96 to 128 um                      1.7 to 2.6       1.7 to 2.6
y 64 to 96 um, accumulator banks    2.0 to 6.5       2.0 to 7.1
y 32 to 64 um, operand band, banks  9.5 to 9.9       6.5 to 10.4
y 0 to 32 um, I/O band, banks       5.5 to 7.5       10.8 to 11.2
==================================  ===============  ===============

The worst drop falls from 11.9 to 9.9 mV on VDD and from 11.5 to 11.2 mV on VSS. Halving the
tile banks' M5 straps as well freed M5 over the banks but took VSS to 12.8 mV, and keeping
the other phase of M6 took the tile banks to 13.2 mV, so neither is used. The north band
keeps the full grid: halving it there raised its drop from 2.6 to 6.7 mV for no routing
gain.

The first release runs took those pairs out across the whole band, and then over the banks and
their 1 um halo. Across the band (run 18), the clock taps that stand between the banks drew
their current through 5 um of M5 to the next pair: 14.4 mV on VDD and 16.1 mV on VSS under two
taps. With the halo (run 20), the VSS piece between tile banks 1 and 3 ended 0.4 um short of
the VSS M7 strap at either end: 15.3 mV on VSS under the tap there. Cut at the banks' edges,
each piece between two banks but one reaches an M7 strap of its net, and run 21's drop was at
most 11.2 mV on VDD and 11.4 mV on VSS (its record gives the drop by region).

Over a bank only M6 and M7 run across and M5 along, so a gcell row that an M6 pair covers
whole has no horizontal track left. The M6 straps start 0.27 um higher than in release 1.1,
so that each pair kept over a tile bank straddles two gcell rows. With the other phase the
global route of a trial tree had 587 full gcells (run 16, g3). The same holds for M7 over the
accumulator banks: an M7 strap is 0.544 um wide and a gcell 0.57 um, so a strap that lies
inside one gcell column leaves it no vertical track, and run 18's pair beside each other over
accumulator bank 0 made 30 full gcells there. Each added strap is therefore centred on a gcell
boundary, the VDD strap two gcells east of the VSS strap; on run 18's tree that took the full
gcells at global route from 121 to 65 (run 21: 64), and the global route stage fails if the
gcells are no longer 0.57 um from the origin.

Routing and antennas
--------------------

Signals route on M2 to M7 and clocks on M4 to M7. Global route reserves 45% of M2, 35% of
M3 and 10% of M4 to M7 for pin access and the grid. Its summary counts the overflowing
gcells, and a run is taken on to detailed routing only from a global route with none. The ASAP7 technology LEF states no antenna rules, so the flow runs
``check_antennas`` after detailed routing for the record and repairs nothing, and the
sign-off antenna check has nothing to judge.

Spare cells
-----------

A later change must be possible in metal only, so the block carries spare cells from global
placement on. 38 groups stand on a staggered grid (nine columns 22.4 um apart, four rows
34.0 um apart and 12 um in from the core's north and south edges, alternate rows shifted by
half a column), so every point of the core is within 25 um (Manhattan) of a group's centre.
A group that would fall on a macro or its halo moves along its row or column to the nearest
rows. Each group holds one gate of each of the 18 functions that release 1.1's count clear
used (inverter, buffer, NAND2, NOR2, AND2 to AND4, OR2 to OR5, OAI21, AO21, AO32, OA21,
OA211, XOR2, XNOR2), two SDFHx1 scan flops and a tie cell. The 798 cells are 1.2% of the
block, and the totals cover the clear's own counts (274 gates and 10 flops). Every input
is tied low. The gates have dont_touch, and the flops are left off the scan chains, with
their clock pins tied. ``doc/eco.rst`` says how a change picks a spare.

ECO on the routed database
--------------------------

The routed block keeps 10 ps of setup at SS and 5 ps of hold at FF over the 25 ps and 8 ps
uncertainties, for the hand-off and for later changes. The ECO stage after detailed routing
reaches them in this order, the cheapest change first:

- Vt swaps toward a faster flavour on the setup paths below 10 ps, and toward a slower one
  on the hold paths below 6 ps at FF. The L, R and SL flavours of a cell share footprint and
  pins, so no cell moves and no wire changes. A setup swap takes the data cells and the
  launch flop from L to SL, the flop only where every path it launches keeps 16 ps of hold
  at FF, and a batch is undone if the worst hold slack at FF falls below 6 ps. A hold swap
  is kept only if no setup path through the cell falls below 10 ps at SS.
- For power, every flop with at least 80 ps of setup slack at its output and 30 ps at its
  inputs at SS is swapped from L to R in one batch, which is undone if the worst setup slack
  falls below 14 ps or the worst hold slack falls. A flop's change moves only the paths it
  launches and captures; data cells are not swapped for power, since many cells with slack
  to spare lie on one path and their delays add up.
- Sizing for the remaining setup and hold buffers for the remaining hold.
- The driver of each net over its slew limit sized up one step of its buffer or inverter
  ladder, up to three times, and the load pins still over the limit moved behind a new
  buffer at their centre.
- A clock leaf over or under a trunk tap moved one row farther from it, at the same x. A
  tap draws the largest current on its rail, and in a short row between banks the rail is
  fed from one end only (run 22: 14.1 mV where a BUFx24 leaf sat over a tap). Moving the
  leaf along its row or moving a gate cost setup, the latter because its trunk net is then
  routed again.
- Legalization of the new, resized and moved cells with every other cell locked. Only the
  nets whose pins changed are routed again, and every other wire is kept.

The stage stops with an error if more than 2% of the nets would be routed again or if a
routing marker remains. The detailed router visits the whole block on each pass even for a
few nets, so a routed ECO costs about as much as a full route. Extraction and the resizer
rewrite the wires they read, so the stage keeps a copy of every wire around both and puts
it back.

Clock tree
==========

Structure
---------

The ``clk`` tree is laid out from the floorplan by ``flow/clock_trunk.tcl`` before the tree
builder runs. The core is cut into eight regions, four columns by two rows, each 50.4 x
63.0 um, and every level of the tree above the registers is a cell that the script places:

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 28

   * - level
     - cell
     - place
     - drives
   * - 1
     - two roots, BUFx24 (SLVT)
     - at the clk pin, mid north edge
     - the two half buffers of one half, 115 um of wire
   * - 2
     - four half buffers, BUFx24 (SLVT)
     - centre of each half (x 50.4 and 151.3 um, y 63.0 um)
     - the two taps of one row of the half's regions
   * - 3
     - tap, BUFx24 (SLVT)
     - centre of the gates and heads of its region
     - the region's clock gates and head buffers
   * - 4
     - clock gate, ICGx5, or head buffer, BUFx16f
     - centre of the registers it serves
     - leaf buffers, or at most 20 registers directly
   * - 5
     - leaf buffer, BUFx12 (LVT)
     - centre of its registers
     - at most 20 registers

Each of the 40 clock gates of the RTL serves registers that may spread over the whole
width of the die (the load and store port groups each hold about 520 flops along the south
edge). The script therefore clones a gate into every region where it has at least 24
registers, folds smaller parts into the nearest larger one, and splits a part of more than
80 registers in two along its longer side until none is larger. A clone has the same
clock, enable and test enable pins, so it is the same gate to equivalence, and it stands at
the centre of its own registers. Every gate of ``clk`` is sized to ICGx5, because an ICGx1
takes 92 ps at SS into 15 fF. The ungated registers of a region are grouped the same way
behind head buffers, so that gated and ungated registers see the same number of levels.
Below a gate or head, the registers are split in two along the longer side of their box
until no part holds more than 20, and each part gets a leaf buffer at its centre. No gate or
head drives more than four leaves, which keeps their own delays close. The leaves are LVT and
the trunk and taps SLVT: at TT a BUFx12's internal power is 20% below SLVT's, and with SLVT
leaves the leaves and trunk drew 2.5 mW of run 18's 102.47 mW, against the power goal of
102 mW.

The load port's input gates hang on a tap of their own in each half, beside them and
driven by the half's south buffer, so that the input flops are clocked early (see below).

The root, half and tap nets are routed at twice the default spacing on M4 to M7 and at three
times the default width on M6 and M7, which cuts their resistance per micron there to a third.
M4 and M5 keep the default width: wider wires there broke the kit's rectangles-only rule where
they bend, and the detailed router could not clear those markers (run 16). The tree builder
builds only ``cfg_clk``, whose registers sit beside its pin on the east edge.

The banks' clock pins are hung on the register tree, next to the flops that drive their
inputs, rather than on a tree of their own. A separate macro tree would clock the banks well
before or after those flops, and the hold cells on the bank inputs would grow with the
difference. The flow takes the bank clock pins off before the tree is built and gives each
its own buffer beside the nearest ungated leaf, on that leaf's input net.

Insertion delay
---------------

The targets are a mean ``clk`` register arrival of at most 200 ps at SS, through at most nine
levels from the pin, and every group (the registers of one gate or one head) within 15 ps
of the mean of all registers. A register is five levels from the pin, or more by the
balance buffers in front of its gate or head, one per round of the balance and at most four.

The first trial of this structure (run 16, trial t3, one root and one half buffer a half)
gave these steps at SS on the placement estimate, which counts every clock net at M5's
19.3 ohm per micron:

=====================================  =============  ===========
point                                  arrival (ps)   step (ps)
=====================================  =============  ===========
root input (pin driver model)          11.7           11.7
half buffer inputs                     71.9           60.2
tap inputs                             126.3          54.4
gate and head inputs                   168.8          42.5
leaf inputs                            217.9          49.1
register clock pins                    259.0          41.1
=====================================  =============  ===========

These are late-derated maximum arrivals. The mean arrival that the targets and the sign-off
use was 241.8 ps after the balance. Two roots and two half buffers a half, so that no trunk
buffer drives more than two taps, took the mean to 227 ps on the same estimate (trial t9).
The trunk's three times wider wires are not in the estimate. Halving the clock wires'
resistance in the estimate takes about 24 ps off, and extraction of run 13's routed tree
gave a mean 6% below the clock tree stage's estimate, so the routed mean was expected near
200 ps. On the extracted final database it was 210.2 ps in run 18 and, with the LVT leaves that
power needs, 213.8 ps in run 21 (169 ps at TT, 145 ps at FF), so the target stands open with
its cause in ``tb/pending``; the worst group was 25.6 ps from the mean in run 21, open too.

Group balance
-------------

Gates and heads stand at different distances from their tap and drive different numbers of
leaves, so the groups arrive up to about 35 ps apart. ``flow/clock_balance.tcl`` compares
each group's mean arrival at SS with the mean of all ``clk`` registers, recomputed in each
of four rounds. A group more than 13 ps early gets a buffer in front of its gate or head
(BUFx2, about 26 ps, for up to 22 ps, else BUFx4), and a group more than 13 ps late gets its
leaf buffers one size larger (BUFx12 to BUFx16f to BUFx24, all LVT). Pulling a late gate up past its
tap moved it by 40 to 70 ps and the rounds did not settle (trial t8), so gates are never
moved. The registers of each head buffer are a group of their own, so that the balance of
one head never moves the registers of another.

The port registers must stay within 45.5 ps of the mean arrival at SS (sign-off), and the
port budgets below carry 15 ps for their spread around it.

Hold at the ports and the banks
-------------------------------

An input's minimum delay is 0 from the arrival at the register nearest the mean, so the
first flop of a south input sees its hold requirement (5 ps of hold, 8 ps uncertainty, the
flow's 10 ps margin and the 5% OCV on its own clock path) against a pin-to-flop path of
only the port driver, the input buffer (15 ps at FF) and a few microns of wire. With the
input flops 10 ps after the reference at FF, each input needed three BUFx2 (run 16, trial
t3: 1,534 hold cells on ld_data). The load port's input gates therefore get their own taps,
and the balance leaves those groups up to 14 ps early. Hold repair may also use the kit's
delay cells HB1 to HB4 (20 to 50 ps each at FF), which no other repair may take; one of them
replaces up to three BUFx2. The banks' clock pins arrive with the ungated leaf beside them,
so each bank input still needs its 55 ps of hold at FF in delay cells.

The target is at most 1,850 hold cells in all: those after the tree, at global route and in
the ECO stage. Trial t6 put in 1,286 after the tree (release 1.1: 3,442), and run 21 1,116 in
all: 1,017 after the tree, 99 at global route and none in the ECO stage.

Scan chains by clock leaf
-------------------------

Chains are stitched after global placement within clock-gate groups, before the tree
exists. After the tree and the balance the flow restitches each chain leaf by leaf
(``flow/scan_reorder.tcl``): a chain keeps its flops, ports and first and last flop and takes
its flops leaf by leaf, since a hop between two leaves sees their skew as a hold miss while
the flops of one leaf share their clock edge. On run 9's placement this took the hold cells
before scan inputs from 329 to 42.

Release 1.1's tree
------------------

Releases 1.0 and 1.1 used the tree builder for all of ``clk`` with a group balance that also
moved late gates up the tree. Their tree reached its registers at 307 ps mean at SS through
up to 12 levels, with the builder's delay buffers on the root and 3,442 hold cells after
the tree; its worst group was 18.8 ps from the mean on the extracted final database.

Budgets
=======

Timing
------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV on cells and nets, 25 ps uncertainty
on ``clk`` and 150 ps on ``cfg_clk``. Hold is checked at SS and FF with 8 ps uncertainty.
The macro views are typical only, so they carry a 10% derate, which makes a bank's clock
to output 240 ps and its setup and hold 55 ps each.

A flop-to-flop stage has about 745 ps of logic and wire (LVT scan flops at SS):

================================================  ===========
item                                              ps
================================================  ===========
period                                            909
uncertainty                                       -25
scan flop clock to output                         -67
scan flop setup                                   -24
5% derate on clock to output, logic and wire      -41
derate on the unshared clock path                 -7
logic and wire                                    about 745
================================================  ===========

The south ports have 590 ps outside the block in each direction:

================================================  ===========  ===========
item                                              in (ps)      out (ps)
================================================  ===========  ===========
period                                            909          909
outside the block                                 -590         -590
uncertainty                                       -25          -25
scan flop setup or clock to output                -24          -67
5% derate on the path                             -13          -12
port register spread around the mean arrival      -15          -15
load at the pin, not yet set by integration                    -30
pin to flop, or flop to pin                       about 240    about 170
================================================  ===========  ===========

The west ports have 410 ps outside the block, which leaves about 420 ps from pin to flop.
That is enough for the decode of op_valid, op_code and op_tile into op_ready, the issue
register and the completion queue, and for cmp_ready through the queue's pop into
op_ready. The register port has 2.5 ns of its 5 ns period outside.

At the first trial placement the worst setup slack at SS, with scan flops and clock gates
in, must be no worse than -45 ps (5% of the period). Long paths are fixed in the RTL
until it is. The paths to watch are the S6 accumulate loop with the A broadcast fanout,
the issue register to the bank addresses, the accumulator bank to the south output
register, and the south pins to and from their flops.

Hold
----

A macro input needs 55 ps of hold at FF (50 ps plus the 10% derate), and the 8 ps
uncertainty comes on top. A scan flop 2 um from a bank's address pin arrives at about
33 ps at FF, about 30 ps short. The address, enable and nearby data pins need delay
cells, budgeted at up to about 880 in the bank channels (about 110 per bank). They are
counted in the plan's 50,000-cell estimate and in the channel widths above. Data pins
behind the write rotation carry more logic and need fewer.

Area, power and Vt
------------------

The plan allowed about 50,000 cells with the hold cells and clock gates in it, and first
trial synthesis gave 60,137 (see Outline). The core is sized at 46% utilization. Static
IR drop stays within 2% per rail. LVT cells are unrestricted and SLVT is at most 32% of
the cells of the final netlist. The flops and clock leaf buffers are LVT, apart from flops
that the ECO stage swaps to R for power or to SL for setup, and the clock trunk is SLVT.


Verification
============

The reference model of the operation set comes from this document, and the RTL follows
it. The testbench is written from this document and the Interface description,
independently of the RTL. It checks each store row, completion and register read
against the model. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 16 70

   * - run
     - covers
   * - directed
     - every tile loaded and stored, rows of -128, 127 and 255, all four sign pairs of
       DOT on random and extreme bytes, a DOT with one tile as A and B, accumulation
       across the wrap points, DOT then STORE of the same and of the other accumulator,
       ZERO then STORE, ZERO, DOT, STORE and DOT, ZERO, STORE of each accumulator, and
       dependent pairs back to back (LOAD then DOT or STORE, DOT then LOAD of its
       accumulator)
   * - random (seeds 1 and 2)
     - random legal operation streams with random back-pressure on ld_valid, st_ready,
       cmp_ready and op_valid
   * - errors
     - illegal operations of every code, DOTs into register tiles, load rows offered
       while no LOAD is current, wrong-tag and repeated rows (last row included), zero
       flags kept for words a LOAD skips, cmp_error, the error counts read through the
       register port during traffic, ERR_OP and ERR_TAG saturation, a clear of ERR_TAG at
       0xFFFF and of ERR_OP at 0xFFFF with an illegal operation in every cycle
   * - stalls
     - STORE then DOT, ZERO or LOAD with one of rows 12 to 15 refused for 1 or 4 cycles,
       a receiver that answers st_valid with a one-cycle st_ready in the next cycle,
       cmp_ready held low over eight operations (short ZEROs and an illegal one among
       them) until all five entries are in use, back-to-back LOADs with the next tile's
       rows offered early, op_valid held high while busy, random st_ready; then a register
       tile STORE with each of its 16 rows refused once and st_ready high otherwise,
       followed by an illegal LOAD, an accumulator ZERO or nothing and then by a STORE of an
       accumulator or, in a second pass, of a register tile: wherever st_ready was high from
       the second STORE's edge E-1, its row 0 must rise at exactly E+5 or E+3
   * - core_reset
     - five core resets in random traffic with operations presented from the first cycle
       after each, and a long reset during which STATUS.core_reset and ERR_OP are read
   * - cfg_reset
     - three configuration resets under traffic and register reads with a read presented
       in the first cycle after each, MODE.enable restored by the reset, DOTs running on
       through it
   * - registers
     - reset values, the map, unmapped and misaligned addresses, writes to read-only
       addresses, MODE.enable before and during a DOT, STATUS.busy and entries in use
       with completions held, back-to-back requests, and the count clears: reads from the
       cycle after the acknowledge on at every phase of the copy loop, each count cleared
       while the other two count, a clear against an illegal operation in every cycle and
       during traffic, back-to-back clears of one, two and three counts, writes to the
       neighbouring addresses, clears during, just after and just before a core reset, and
       configuration resets against a clear in flight, also during a core reset
   * - workload
     - three rounds of eight back-to-back dependent DOTs between loads and stores,
       printing ``FIGURE tdp_cycles N`` (the largest DOT spacing, 272) and giving the
       activity for power
   * - store_order
     - st_ready high at every second, fourth or sixth edge after a STORE registers, at
       every phase and with a quiet stretch, on STORE, ZERO and STORE of one register
       tile, STOREs of five tiles back to back, three STOREs of one tile, and STOREs of an
       accumulator with a ZERO, a DOT or register tile STOREs between. Each refused row
       may be passed by one later row at most
   * - status_reset
     - STATUS read back to back across a core reset of 150 cycles while a DOT runs, at
       eight phases (the old shadow or 0x0000_0006, enable never 0), and a count clear
       read back to back after core resets of 4 to 10 cycles at eight phases each
   * - port_reset
     - a MODE write and a STATUS read first presented at each of edges 1 to 6 after
       cfg_rst_n falls and held to their acknowledge, with accumulator ZEROs offered back to
       back: op_ready stays high until the acknowledge and reg_rdata changes only with it

Assertions run in all runs:

- the store latency bound on each STORE while st_ready is high (4 cycles for a register
  tile and 5 for an accumulator)
- the no-bubble rule on each back-to-back pair that no hold excuses
- the reset window of each port
- each row and completion transferring exactly once, st_valid kept high after a refused
  row, and a refused completion held unchanged
- no operation registered while five completions are outstanding or MODE.enable is 0

The project's own scripts cover what sign-off does not: scan shift through all chains, a
four-state Icarus run in which no control output is unknown after reset, the SLVT share
of the final netlist, and the floorplan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).
