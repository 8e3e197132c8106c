// South store output register with its skid row and the store stall.
module tmu_store_port (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         port_reset,
  input  logic         logic_reset,

  input  logic         row_ready,
  input  logic         from_accumulator,
  input  logic [511:0] tile_data,
  input  logic [511:0] accumulator_data,
  input  logic [3:0]   row_tile,
  input  logic [3:0]   row_index,
  input  logic [1:0]   row_slot,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [3:0]   st_tile,
  output logic [3:0]   st_row,
  output logic [511:0] st_data,

  output logic         stall,
  output logic         store_waiting,
  output logic         store_hold,
  output logic         row_accepted,
  output logic [1:0]   accepted_slot
);

  logic         ready_seen;   // st_ready one cycle late
  logic         skid_valid;
  logic [3:0]   skid_tile;
  logic [3:0]   skid_row;
  logic [1:0]   skid_slot;
  logic [511:0] skid_data;
  logic [1:0]   output_slot;

  // A row in the skid register that was refused on the pins last cycle goes back out, and holds the unit.
  // Once back out it stays on the pins, and holds the unit, until it transfers, so at most one later row
  // passes a refused row. held marks a row brought back by a swap; it is cleared by the next row that
  // enters O and is read only while st_valid is high, so st_ready reaches no flop but ready_seen and st_valid.
  // A held row that transfers at the edge after its swap still stalls the unit at that edge, although
  // st_ready was high at the edge before, so store_hold keeps op_ready low for that edge: no operation is
  // registered at an edge whose store stall it could not absorb.
  logic swap;
  logic held;
  logic block;
  logic advance;
  logic move;

  assign swap = skid_valid && !ready_seen;
  assign block = held && st_valid;
  assign advance = !swap && !block && row_ready;
  assign move = swap || advance;
  assign stall = swap || block;
  assign store_waiting = st_valid || swap;
  assign store_hold = swap;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      ready_seen <= 1'b1;
    end else begin
      ready_seen <= st_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset || logic_reset) begin
      st_valid <= 1'b0;
    end else if (move) begin
      st_valid <= 1'b1;
    end else begin
      st_valid <= st_valid && !st_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset || logic_reset) begin
      held <= 1'b0;
    end else if (move) begin
      held <= swap;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= move && st_valid;
    end
  end

  // DATA REGISTERS
  logic output_clock;
  logic skid_clock;

  tmu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  tmu_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    if (swap) begin
      st_data <= skid_data;
    end else begin
      st_data <= from_accumulator ? accumulator_data : tile_data;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= st_data;
  end

  // ROW TAGS
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      st_tile <= 4'd0;
      st_row <= 4'd0;
      output_slot <= 2'd0;
    end else if (swap) begin
      st_tile <= skid_tile;
      st_row <= skid_row;
      output_slot <= skid_slot;
    end else if (advance) begin
      st_tile <= row_tile;
      st_row <= row_index;
      output_slot <= row_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      skid_tile <= st_tile;
      skid_row <= st_row;
      skid_slot <= output_slot;
    end
  end

  // ACCEPTED ROWS
  // A transfer is counted one cycle late from registered copies, so st_ready reaches no other logic.
  logic sent_valid;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= st_valid;
    end
  end

  always_ff @(posedge clk) begin
    accepted_slot <= output_slot;
  end

  assign row_accepted = sent_valid && ready_seen;

endmodule
