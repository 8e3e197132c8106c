=============
Design review
=============

The architecture was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Findings R1 to R12 come
from that review. S1 to S5 come from a second review of the revised architecture. C1 is
the change of release 1.1, with the case that fails on release 1.0. P1 to P10 come from a
review of release 1.2's clock tree, power grid and spare cells, worked on the first trial of
the new tree (run 16, trial t3) and on release 1.1's sign-off drop maps. Each fix below is in
the specification, and each finding names the bench run, assertion or physical check that
covers it. The bench assertions (store latency bound, no-bubble rule, reset window, each
row and completion exactly once) are active in all bench runs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 34 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - LOAD, LOAD, DOT into 8, STORE of 8. The STORE was registered one edge after the
       DOT started and reached the pins about 276 cycles later.
     - serious
     - The issue register is the current operation. op_ready rises one cycle before the
       current operation's last bank access, so an operation is registered only when it
       can start at the next edge.
     - store latency assertion, bench run directed (STORE behind a busy unit), and the
       no-bubble assertion in bench run workload (LOAD then DOT)
   * - R2
     - STORE of tile 8 from idle. With the S0 address register the reads fell on edges 2
       to 5 and the row reached the pins at edge 6.
     - serious
     - The first access of each STORE, ZERO and DOT takes its address from the issue register,
       and the last accumulator word goes from the bank straight into the output
       register, so the row is out at edge 5.
     - store latency assertion, with a STORE of tile 8 from idle in bench run stalls, and
       the setup check of the issue register to bank address and accumulator bank to
       output register paths
   * - R3
     - The last pass of a DOT read its accumulator word in S5, after the DOT's last bank
       read, while a STORE of either accumulator needed the same read port.
     - serious
     - Each pass reads its accumulator word as its kb = 0 item leaves the bank data
       registers and holds it from S3 to S6, so all accumulator reads of a DOT end with
       its last tile-bank read.
     - bench run directed (DOT then STORE of the same and of the other accumulator, data
       and latency)
   * - R4
     - DOT into 8, ZERO 8, STORE 8 sent the old values, because the zero flags were used
       only in S6.
     - serious
     - The flags mask each store word, the last-word bypass too, and clear only when a
       DOT write-back or a LOAD writes the word.
     - bench run directed (ZERO then STORE, ZERO then DOT then STORE, and DOT then ZERO
       then STORE, for each accumulator)
   * - R5
     - With the banks in order across the die, B crossed the width twice. About 1,280
       read-side and 512 write-side wires crossed the middle, against 35 usable tracks
       per micron in the rows and 290 over a bank.
     - serious
     - Parity split. Even banks, lanes, columns 0 and 1 and accumulator bank 0 in the
       west half, odd ones in the east. Rotations are 4:1 muxes within a half, and only
       the 128-bit A broadcast and control cross the middle.
     - global route congestion report of each placement run
   * - R6
     - Registered ready let a tile-2 row in after tile 1's 16th row, with no LOAD of
       tile 2 current, and let a ZERO and a STORE into one free issue slot.
     - serious
     - op_ready's next state uses op_valid at the pin. ld_ready never lets in a row the
       current LOAD cannot take, and with one row left it is high for single cycles only.
     - bench run stalls (back-to-back LOADs with the next tile's rows offered early,
       op_valid held high while busy)
   * - R7
     - st_ready fell while row r was on the pins, and row r was overwritten by r+1
       before the unit saw it. Stalling the output flops, bank data registers and bank
       enables from the pin in the same cycle needed about 290 ps of the 240 ps left.
     - serious
     - st_ready is registered and one skid row stands behind the output register. A
       refused row is sent again from the skid, so rows can leave out of order, each with
       its row tag. cmp_ready drives the completion flops' hold enable directly.
     - bench runs stalls and random (random st_ready and cmp_ready, every row and
       completion once)
   * - R8
     - rst_n fell in cycle 500 and the synchronized reset reached the port flops two to
       three cycles later, while transfers still completed and were lost.
     - serious
     - The fix (handshake outputs gated by the raw reset pin) is replaced by S5.
     - reset window assertion in bench runs core_reset and cfg_reset
   * - R9
     - The A select was registered in S3 and the B operand in S2, so A bytes 0 to 15 met
       B rows 4 to 7.
     - moderate
     - The A select and the B operand register are both registered in S2.
     - bench run directed (DOTs on known values)
   * - R10
     - A bank address pin driven by a scan flop 2 um away arrived at 33 ps at FF, against
       55 ps of hold plus 8 ps of uncertainty, about -30 ps. The same holds for each
       address, enable and nearby data pin.
     - moderate
     - Write mask tied off. Up to about 880 delay cells budgeted in the bank channels and
       counted in the cell and area estimates.
     - hold at FF after clock tree synthesis. Run 7, routed and extracted: all 744 timed
       macro inputs meet hold at FF, worst +3.4 ps (``flow/report_macro_hold.tcl``), and
       sign-off's hold passes at every corner. Runs 8 and 9 took 3,442 hold cells after
       the tree and 252 at global route, against the 880 budgeted here, and the overrun
       stays open. Read on run 9's tree: 1,284 sit before the input pins' buffers, since
       the ports' minimum input delay is 0 at the mean clock arrival, and they stay. 520 of
       the 598 counted before flop data inputs are also port paths (ld_data, ld_tile and
       ld_row into the load port's input rows, with the hold cell after the pin's buffer),
       and the other 78 run from the tile banks' data registers into the operand row group,
       which the group balance delays by about 22 ps. Of the 329 before scan inputs, 319
       sit on chain links between two clock leaves, where the shift path sees the leaves'
       skew. Restitching each chain leaf by leaf after the tree (run 10, a trial of commit
       ff20d53) left 42 there and 3,172 hold cells after the tree in all, but its setup
       after global-route repair fell from -21.7 to -39.9 ps, so releases 1.0 and 1.1 keep
       run 9's chains. The ECO stage's 25 hold swaps add no cell. That fall came from run
       10's worst path, a product register to its cell sum launched 72 ps after its capture
       (the group balance), not from the chains; release 1.2 restitches by leaf after its own
       tree, with 64 hold cells on scan links and 1,084 in all (run 20).
   * - R11
     - Eight banks take 133.8 of 186 um. Eight separate channels with 2 um halos left
       20 um of rows for 73 scan flops, a clock gate and hold cells per bank, and nothing
       for the sequencer.
     - moderate
     - Banks mirrored in pairs so two pin edges share a channel, halos set in the
       floorplan script, and the issue port and sequencer moved to the west end of the
       operand band.
     - floorplan check of the mirrored pairs and halos on each placement
   * - R12
     - Scan flop clock to output and setup at SS were left out, so a stage had about
       745 ps rather than 790, and the south ports about 240 ps in and 170 ps out rather
       than 290.
     - minor
     - The budgets are now 745, 240 and 170 ps.
     - placed setup timing at SS
   * - S1
     - A register-tile STORE is refused at its end while the next DOT is already
       registered. The DOT's first read overwrites the bank data registers that still
       hold row 15, which is lost. A ZERO after a stalled accumulator STORE zeroes its
       last word in the same way.
     - serious
     - A store stall also freezes the next operation's first access, flag update and
       bank data capture until the STORE's rows are safe.
     - bench run stalls (STORE then DOT, ZERO or LOAD, with one of rows 12 to 15
       refused)
   * - S2
     - An accumulator row is alone at the output. The unit dropped st_valid after a
       refusal and re-sent every second cycle, and an L1 answering st_valid with a
       one-cycle st_ready one cycle later never met it, so the STORE hung.
     - serious
     - A refused or single row stays on the pins with st_valid high until it is taken.
       st_ready at the pin reaches only the st_valid flop and its registered copy.
     - bench run stalls (one-cycle-late receiver on accumulator and register tile STOREs)
   * - S3
     - With cmp_ready low for about 150 cycles and short ZEROs issued, a sixth operation
       was accepted with no completion entry free, and its completion was lost.
     - serious
     - An entry is reserved when an operation is registered, and op_ready rises only if
       a queue entry is still free after that edge. Four queue entries and the output
       flops hold five completions in all.
     - bench run stalls (cmp_ready held low over eight operations, short ZEROs and an
       illegal operation included, until all five entries are in use)
   * - S4
     - A wrong-tag or repeated last row left the end of a LOAD undefined. Counting
       distinct rows would hang the unit until a core reset, and counting transfers was
       not stated.
     - serious
     - A LOAD ends after 16 accepted transfers whatever their tags. Wrong-tag rows are
       dropped, repeated rows written again, both counted, and the LOAD completes with
       cmp_error set.
     - bench run errors (wrong-tag and repeated rows, last row included, cmp_error and
       counts read through the register port)
   * - S5
     - The raw asynchronous reset pin, gating handshake outputs after their flops, could
       switch op_ready inside the core's setup window, and the timing exception hid the
       path. reg_ack had the same fault.
     - serious
     - Replaces R8's raw-pin gate. The synchronized reset clears the handshake flops, the
       logic behind them is reset one cycle later, and each handshake output is a plain
       flop output timed with no exception.
     - reset window assertion in bench runs core_reset and cfg_reset, and timing
       sign-off of the handshake outputs with no exception
   * - C1
     - A read after a write to ERR_OP still shows the old count. Release 1.0 ignores the
       write, and with the release 1.1 bench its run registers fails: "ERR_OP still read
       the old count 4 in a read 67.5 ns after the clear's acknowledge".
     - moderate
     - A write to a count clears it (release 1.1). The clear is sent with the next copy
       request, taken by the core with the hold register and applied in the next ``clk``
       cycle, keeping an event of that cycle. A read that starts at least 66 ns after
       the acknowledge sees the cleared count, and one within 23 ns still sees the old count.
     - bench run registers (reads from the cycle after the acknowledge at every phase of
       the copy loop, each count cleared while the others count, clears against an event
       in every cycle and during traffic, back-to-back clears, clears around core resets,
       configuration resets against a clear in flight, every event accounted for across a
       clear) and bench run errors (clears at 0xFFFF)
   * - P1
     - Insertion from the pin at SS: root 26 ps, half buffer and 115 um of wire 70 ps, tap 48 ps,
       gate 59 ps, leaf 36 ps; the far south-west register at 251 ps and a near north register
       at 253 ps (the trunk runs to mid height and back). Mean 241.8 ps after the balance, and
       halving the trunk's resistance takes only 24 ps off, so the plan's 200 ps is not met.
     - serious
     - Two root buffers (one a half) and two half buffers (one a row of regions), so no trunk
       buffer drives more than two taps and 115 um; trunk nets at three times the width on M6
       and M7 (wider M4 and M5 left markers that the router could not clear, run 16).
     - run 16 trial t8 (estimate) and runs 18 and 21's clock reports (extracted): 210.2 and
       213.8 ps, so the 200 ps target stays open in ``tb/pending``
   * - P2
     - Hold cells: the tree's repair alone put in 2,127 (limit 1,850 in all), 1,534 of them on
       ld_data, three BUFx2 a pin: hold 5.1 ps, uncertainty 8 ps, 10 ps margin and 16.5 ps of
       OCV against a 15.1 ps input buffer, and the input flops arrive 9.8 ps after the
       reference register at FF.
     - serious
     - The kit's delay cells HB1 to HB4 are freed for hold repair alone (about three BUFx2 each
       at FF). The input gates' own tap keeps them early.
     - run 16 trial t6 (1,286 after the tree); runs 18 and 21's target reports
   * - P3
     - Accumulator loop: reduce_item is ungated, and the balance pushed its whole group (all
       head buffers together) by 31.9 ps, so a column 1 running_sum captured 44.5 ps before
       its launch; +6.1 ps after repair against the +10 ps end target.
     - serious
     - The registers of each head buffer form a group of their own, so one head's buffer
       moves only its own registers.
     - runs 18 and 21's clock reports (loop launch and capture) and sign-off slack
   * - P4
     - Bank band M6 at 10.8 um, keeping the pairs at 23.6 and 34.4 um: tile banks 12.6 to
       13.2 mV VDD against 6.3 to 6.9 mV, I/O band 11.9 to 12.4 mV VSS, where the plan said
       1.5 mV more.
     - moderate
     - Keep the pairs at 18.2, 29.0 and 39.8 um, so a bank's M5 straps reach M6 within 5.4 um
       of either end: 9.5 to 9.9 mV VDD and 10.9 to 11.2 mV VSS on release 1.1's layout.
       Halving the tile banks' M5 straps as well took VSS to 12.8 mV, so they stay at 1.08 um.
     - sign-off ir of runs 18 (failed under two clock taps) and 21 (passed)
   * - P5
     - North band M5 and M6 at 10.8 um: 2.4 to 6.7 mV against 1.7 to 2.6 mV, for no routing
       gain, since the north half had no full gcell.
     - moderate
     - The north band keeps the full grid.
     - sign-off ir of runs 18 (failed under two clock taps) and 21 (passed)
   * - P6
     - Bank clock pins at 261 to 281.5 ps at SS (+20 to +40 ps on the mean): their buffers
       hang on head nets, and the balance pushed all heads. The accumulator banks' inputs took
       166 hold cells a bank against the plan's 110.
     - moderate
     - Per-head groups (P3), so a bank's buffer moves only with the head whose registers
       feed it.
     - runs 18 and 21's hold cells by class (bank inputs: 163 and 190)
   * - P7
     - The spare groups hold 21 cells, the tie cell included, so 798 in all, not 760.
     - minor
     - Counts corrected in the plan.
     - ``scripts/list_spares.py`` in make signoff
   * - P8
     - Four balance rounds can add up to four buffers, nine levels, not the plan's six.
     - minor
     - The plan states nine as the bound and the report gives the measured deepest level.
     - runs 18 and 21's clock reports
   * - P9
     - The balance's BUFx2 step is 25.6 to 31.9 ps at SS, used for deficits of 8 to 22 ps, so
       a pushed group overshoots; the worst group was +17 ps against the pre-balance mean.
     - minor
     - Only deficits above 13 ps are pushed. A late group's leaf buffers are sized up instead of
       moving its gate: pulling a gate past its tap moved it 40 to 70 ps and the rounds did not
       settle (run 16, trial t8).
     - run 16 trial t8; runs 18 and 21's clock reports
   * - P10
     - Congestion from the grid change not shown: 555 of release 1.1's 564 full gcells and
       2,455 of its 2,556 above 90% lie over the banks.
     - minor
     - Checked by global route on the trial's tree: 109 full gcells with M6 halved over the
       bank band (514 with the full grid), above 90% 2,923.
     - run 16 trials t3 and t3b; runs 18 and 21's target reports: 121 and 64 full gcells, 2,094
       and 2,220 above 90% (open in ``tb/pending``)
