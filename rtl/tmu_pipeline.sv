// Control of the read and grid pipeline from the bank access to the accumulator write-back.
module tmu_pipeline
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        logic_reset,
  input  logic        stall,
  /* verilator lint_off UNUSEDSIGNAL */
  input  access_t     perform,
  /* verilator lint_on UNUSEDSIGNAL */

  // bank accesses
  output logic        bank_enable,
  output logic        bank_write,
  output logic        store_read,
  output logic        load_write,
  output logic        access_done,

  // bank data registers and operands
  output logic        capture_enable,
  output logic        fetch_enable,
  output logic        operand_enable,
  output logic [1:0]  rotate,
  output logic [1:0]  a_pair,
  output logic        sign_a,
  output logic        sign_b,

  // grid stages
  output logic        product_enable,
  output logic        cell_enable,
  output logic        reduce_enable,
  output logic        accumulate_enable,
  output logic        forward_word,

  // accumulator banks
  output logic        zero_set,
  output logic        zero_accumulator,
  output logic        dot_read,
  output logic [6:0]  dot_read_address,
  output logic        word_enable,
  output logic        writeback_enable,
  output logic [6:0]  writeback_address,
  output logic        writeback_pending,
  output logic        dot_done,
  output logic [1:0]  dot_slot,

  // store rows
  output logic        assembly_enable,
  output logic [1:0]  assembly_word,
  output logic        store_row_ready,
  output logic        store_from_accumulator,
  output logic [3:0]  store_tile,
  output logic [3:0]  store_row,
  output logic [1:0]  store_slot,
  output logic        store_in_flight
);

  read_item_t bank_item;  // read data at the bank outputs
  read_item_t data_item;  // read data in the bank data registers
  dot_item_t  operand_item;
  dot_item_t  product_item;
  dot_item_t  cell_item;
  dot_item_t  reduce_item;

  logic       accumulate_valid;
  logic [3:0] accumulate_row;
  logic [1:0] accumulate_pass;
  logic       accumulate_accumulator;
  logic [1:0] accumulate_slot;
  logic       accumulate_last;
  logic       accumulate_writeback;

  // BANK ACCESSES
  logic performed;
  logic tile_access;

  assign performed = perform.valid && !stall;
  assign tile_access = perform.kind == KIND_FETCH || perform.kind == KIND_MULTIPLY || perform.kind == KIND_STORE_TILE || perform.kind == KIND_WRITE_TILE;
  assign bank_enable = performed && perform.enable && tile_access;
  assign bank_write = perform.kind == KIND_WRITE_TILE;
  assign store_read = performed && perform.kind == KIND_STORE_ACC;
  assign load_write = performed && perform.enable && perform.kind == KIND_LOAD_ACC;
  assign access_done = performed && perform.finish;

  // ZERO CANCEL
  // An accumulator ZERO cancels the write-backs of that accumulator that are still in the pipeline.
  logic kill_bank;
  logic kill_data;
  logic kill_operand;
  logic kill_product;
  logic kill_cell;
  logic kill_reduce;
  logic kill_accumulate;

  assign zero_set = performed && perform.kind == KIND_ZERO_ACC;
  assign zero_accumulator = perform.accumulator;
  assign kill_bank = zero_set && bank_item.accumulator == zero_accumulator;
  assign kill_data = zero_set && data_item.accumulator == zero_accumulator;
  assign kill_operand = zero_set && operand_item.accumulator == zero_accumulator;
  assign kill_product = zero_set && product_item.accumulator == zero_accumulator;
  assign kill_cell = zero_set && cell_item.accumulator == zero_accumulator;
  assign kill_reduce = zero_set && reduce_item.accumulator == zero_accumulator;
  assign kill_accumulate = zero_set && accumulate_accumulator == zero_accumulator;

  // READ STAGES
  // Both stages hold during a store stall, and the bank outputs keep their data because no read is made.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      bank_item <= '0;
      data_item <= '0;
    end else if (!stall) begin
      bank_item.valid <= perform.valid;
      bank_item.kind <= perform.kind;
      bank_item.rotate <= perform.rotate;
      bank_item.row <= perform.row;
      bank_item.pass <= perform.pass;
      bank_item.block <= perform.block;
      bank_item.accumulator <= perform.accumulator;
      bank_item.sign_a <= perform.sign_a;
      bank_item.sign_b <= perform.sign_b;
      bank_item.tile <= perform.tile;
      bank_item.slot <= perform.slot;
      bank_item.last <= perform.last;
      bank_item.writeback <= perform.writeback;
      data_item <= bank_item;
      data_item.writeback <= bank_item.writeback && !kill_bank;
    end
  end

  logic data_multiply;

  assign data_multiply = data_item.valid && data_item.kind == KIND_MULTIPLY;
  assign capture_enable = !stall && bank_item.valid && (bank_item.kind == KIND_FETCH || bank_item.kind == KIND_MULTIPLY || bank_item.kind == KIND_STORE_TILE);
  assign fetch_enable = !stall && data_item.valid && data_item.kind == KIND_FETCH;
  assign operand_enable = !stall && data_multiply;
  assign rotate = data_item.rotate;
  assign a_pair = data_item.block + data_item.row[1:0];

  // GRID STAGES
  // From the operand registers on the items never hold, and a stall leaves a bubble.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      operand_item <= '0;
      product_item <= '0;
      cell_item <= '0;
      reduce_item <= '0;
      accumulate_valid <= 1'b0;
    end else begin
      operand_item.valid <= operand_enable;
      operand_item.block <= data_item.block;
      operand_item.row <= data_item.row;
      operand_item.pass <= data_item.pass;
      operand_item.accumulator <= data_item.accumulator;
      operand_item.slot <= data_item.slot;
      operand_item.last <= data_item.last;
      operand_item.writeback <= data_item.writeback && !kill_data;
      product_item <= operand_item;
      product_item.writeback <= operand_item.writeback && !kill_operand;
      cell_item <= product_item;
      cell_item.writeback <= product_item.writeback && !kill_product;
      reduce_item <= cell_item;
      reduce_item.writeback <= cell_item.writeback && !kill_cell;
      accumulate_valid <= reduce_item.valid;
      accumulate_row <= reduce_item.row;
      accumulate_pass <= reduce_item.pass;
      accumulate_accumulator <= reduce_item.accumulator;
      accumulate_slot <= reduce_item.slot;
      accumulate_last <= reduce_item.last;
      accumulate_writeback <= reduce_item.writeback && !kill_reduce;
    end
  end

  assign sign_a = data_item.sign_a;
  assign sign_b = data_item.sign_b;

  assign product_enable = operand_item.valid;
  assign cell_enable = product_item.valid;
  assign reduce_enable = cell_item.valid;
  assign accumulate_enable = reduce_item.valid;
  assign forward_word = reduce_item.block == 2'd0;

  // ACCUMULATOR WORDS
  // The pass's accumulator word is read as its kb = 0 item leaves the bank data registers, so every
  // accumulator read of a DOT is made by the DOT's last tile-bank read.
  assign dot_read = operand_enable && data_item.block == 2'd0;
  assign dot_read_address = {data_item.accumulator, data_item.row, data_item.pass};
  assign word_enable = operand_item.valid && operand_item.block == 2'd0;
  assign writeback_enable = accumulate_valid && accumulate_writeback && !kill_accumulate;
  assign writeback_address = {accumulate_accumulator, accumulate_row, accumulate_pass};
  assign dot_done = accumulate_valid && accumulate_last;
  assign dot_slot = accumulate_slot;

  assign writeback_pending = (bank_item.valid && bank_item.writeback) || (data_item.valid && data_item.writeback) || (operand_item.valid && operand_item.writeback) || (product_item.valid && product_item.writeback) || (cell_item.valid && cell_item.writeback) || (reduce_item.valid && reduce_item.writeback) || (accumulate_valid && accumulate_writeback);

  // STORE ROWS
  logic bank_store_accumulator;
  logic data_store_tile;

  assign bank_store_accumulator = bank_item.valid && bank_item.kind == KIND_STORE_ACC;
  assign data_store_tile = data_item.valid && data_item.kind == KIND_STORE_TILE;
  assign assembly_enable = !stall && bank_store_accumulator && bank_item.pass != 2'd3;
  assign assembly_word = bank_item.pass;
  assign store_from_accumulator = bank_store_accumulator && bank_item.pass == 2'd3;
  assign store_row_ready = data_store_tile || store_from_accumulator;
  assign store_tile = store_from_accumulator ? bank_item.tile : data_item.tile;
  assign store_row = store_from_accumulator ? bank_item.row : data_item.row;
  assign store_slot = store_from_accumulator ? bank_item.slot : data_item.slot;
  assign store_in_flight = bank_store_accumulator || (bank_item.valid && bank_item.kind == KIND_STORE_TILE) || data_store_tile;

endmodule
