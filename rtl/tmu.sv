// Top level of the INT8 tile matrix unit.
module tmu (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // ISSUE
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [1:0]   op_code,
  input  logic [3:0]   op_tile,
  input  logic [2:0]   op_src_a,
  input  logic [2:0]   op_src_b,
  input  logic         op_sign_a,
  input  logic         op_sign_b,
  input  logic [5:0]   op_id,

  // COMPLETION
  output logic         cmp_valid,
  input  logic         cmp_ready,
  output logic [5:0]   cmp_id,
  output logic         cmp_error,

  // LOAD
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [3:0]   ld_tile,
  input  logic [3:0]   ld_row,
  input  logic [511:0] ld_data,

  // STORE
  output logic         st_valid,
  input  logic         st_ready,
  output logic [3:0]   st_tile,
  output logic [3:0]   st_row,
  output logic [511:0] st_data,

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import tmu_pkg::*;

  localparam int COLUMNS = 4;

  // RESETS
  logic core_port_reset;
  logic core_logic_reset;
  logic config_port_reset;
  logic config_logic_reset;

  tmu_reset u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .port_reset  (core_port_reset),
    .logic_reset (core_logic_reset)
  );

  tmu_reset u_config_reset (
    .clk         (cfg_clk),
    .reset_n     (cfg_rst_n),
    .port_reset  (config_port_reset),
    .logic_reset (config_logic_reset)
  );

  // MODE CROSSING
  logic mode_enable;
  logic enable_seen;

  tmu_sync u_enable_sync (
    .clk      (clk),
    .data_in  (mode_enable),
    .data_out (enable_seen)
  );

  // SEQUENCER
  access_t     perform;
  logic        stall;
  logic        operation_accept;
  logic        operation_illegal;
  logic [1:0]  completion_slot;
  logic        completion_room;
  logic        load_valid;
  logic [3:0]  load_tile;
  logic [3:0]  load_row;
  logic        store_waiting;
  logic        store_hold;
  logic        store_in_flight;
  logic        writeback_pending;
  logic [15:0] error_operation;
  logic [15:0] error_tag;
  logic [15:0] error_repeat;
  logic [2:0]  error_clear;

  tmu_sequencer u_sequencer (
    .clk               (clk),
    .port_reset        (core_port_reset),
    .logic_reset       (core_logic_reset),
    .enable_seen       (enable_seen),
    .stall             (stall),
    .store_hold        (store_hold),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_code           (op_code),
    .op_tile           (op_tile),
    .op_src_a          (op_src_a),
    .op_src_b          (op_src_b),
    .op_sign_a         (op_sign_a),
    .op_sign_b         (op_sign_b),
    .operation_accept  (operation_accept),
    .operation_illegal (operation_illegal),
    .completion_slot   (completion_slot),
    .completion_room   (completion_room),
    .ld_ready          (ld_ready),
    .load_valid        (load_valid),
    .load_tile         (load_tile),
    .load_row          (load_row),
    .store_pending     (store_waiting || store_in_flight),
    .writeback_pending (writeback_pending),
    .perform           (perform),
    .error_clear       (error_clear),
    .error_operation   (error_operation),
    .error_tag         (error_tag),
    .error_repeat      (error_repeat)
  );

  // PIPELINE CONTROL
  logic        bank_enable;
  logic        bank_write;
  logic        store_read;
  logic        load_write;
  logic        access_done;
  logic        capture_enable;
  logic        fetch_enable;
  logic        operand_enable;
  logic [1:0]  rotate;
  logic [1:0]  a_pair;
  logic        sign_a;
  logic        sign_b;
  logic        product_enable;
  logic        cell_enable;
  logic        reduce_enable;
  logic        accumulate_enable;
  logic        forward_word;
  logic        zero_set;
  logic        zero_accumulator;
  logic        dot_read;
  logic [6:0]  dot_read_address;
  logic        word_enable;
  logic        writeback_enable;
  logic [6:0]  writeback_address;
  logic        dot_done;
  logic [1:0]  dot_slot;
  logic        assembly_enable;
  logic [1:0]  assembly_word;
  logic        store_row_ready;
  logic        store_from_accumulator;
  logic [3:0]  store_tile;
  logic [3:0]  store_row;
  logic [1:0]  store_slot;

  tmu_pipeline u_pipeline (
    .clk                    (clk),
    .logic_reset            (core_logic_reset),
    .stall                  (stall),
    .perform                (perform),
    .bank_enable            (bank_enable),
    .bank_write             (bank_write),
    .store_read             (store_read),
    .load_write             (load_write),
    .access_done            (access_done),
    .capture_enable         (capture_enable),
    .fetch_enable           (fetch_enable),
    .operand_enable         (operand_enable),
    .rotate                 (rotate),
    .a_pair                 (a_pair),
    .sign_a                 (sign_a),
    .sign_b                 (sign_b),
    .product_enable         (product_enable),
    .cell_enable            (cell_enable),
    .reduce_enable          (reduce_enable),
    .accumulate_enable      (accumulate_enable),
    .forward_word           (forward_word),
    .zero_set               (zero_set),
    .zero_accumulator       (zero_accumulator),
    .dot_read               (dot_read),
    .dot_read_address       (dot_read_address),
    .word_enable            (word_enable),
    .writeback_enable       (writeback_enable),
    .writeback_address      (writeback_address),
    .writeback_pending      (writeback_pending),
    .dot_done               (dot_done),
    .dot_slot               (dot_slot),
    .assembly_enable        (assembly_enable),
    .assembly_word          (assembly_word),
    .store_row_ready        (store_row_ready),
    .store_from_accumulator (store_from_accumulator),
    .store_tile             (store_tile),
    .store_row              (store_row),
    .store_slot             (store_slot),
    .store_in_flight        (store_in_flight)
  );

  // LOAD PORT
  logic [7:0][63:0] write_data;

  tmu_load_port u_load_port (
    .clk         (clk),
    .scan_en     (scan_en),
    .logic_reset (core_logic_reset),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_tile     (ld_tile),
    .ld_row      (ld_row),
    .ld_data     (ld_data),
    .load_valid  (load_valid),
    .load_tile   (load_tile),
    .load_row    (load_row),
    .rotate      (perform.rotate),
    .zero        (perform.zero),
    .write_data  (write_data)
  );

  // TILE BANKS
  logic [7:0][63:0] bank_data;
  logic [7:0][63:0] rotated;

  tmu_tile_array u_tile_array (
    .clk            (clk),
    .scan_en        (scan_en),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .address        (perform.address),
    .write_data     (write_data),
    .capture_enable (capture_enable),
    .rotate         (rotate),
    .bank_data      (bank_data),
    .rotated        (rotated)
  );

  // OPERANDS
  logic [3:0][143:0] a_operand;
  logic [3:0][143:0] b_operand;

  tmu_operand u_operand (
    .clk            (clk),
    .scan_en        (scan_en),
    .fetch_enable   (fetch_enable),
    .operand_enable (operand_enable),
    .a_pair         (a_pair),
    .sign_a         (sign_a),
    .sign_b         (sign_b),
    .bank_data      (bank_data),
    .rotated        (rotated),
    .a_operand      (a_operand),
    .b_operand      (b_operand)
  );

  // DOT-PRODUCT GRID
  logic [3:0][31:0] accumulator_word;
  logic [3:0][31:0] running_sum;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    tmu_dot_column u_column (
      .clk               (clk),
      .scan_en           (scan_en),
      .product_enable    (product_enable),
      .cell_enable       (cell_enable),
      .reduce_enable     (reduce_enable),
      .accumulate_enable (accumulate_enable),
      .forward_word      (forward_word),
      .a_operand         (a_operand[column]),
      .b_operand         (b_operand[column]),
      .accumulator_word  (accumulator_word[column]),
      .running_sum       (running_sum[column])
    );
  end

  // ACCUMULATOR BANKS
  logic [511:0] accumulator_row;

  tmu_accumulator u_accumulator (
    .clk               (clk),
    .scan_en           (scan_en),
    .logic_reset       (core_logic_reset),
    .store_read        (store_read),
    .load_write        (load_write),
    .address           (perform.address[0]),
    .load_data         (write_data[1:0]),
    .zero_set          (zero_set),
    .zero_accumulator  (zero_accumulator),
    .dot_read          (dot_read),
    .dot_read_address  (dot_read_address),
    .word_enable       (word_enable),
    .accumulator_word  (accumulator_word),
    .writeback_enable  (writeback_enable),
    .writeback_address (writeback_address),
    .writeback_data    (running_sum),
    .assembly_enable   (assembly_enable),
    .assembly_word     (assembly_word),
    .store_data        (accumulator_row)
  );

  // STORE PORT
  logic       row_accepted;
  logic [1:0] accepted_slot;

  tmu_store_port u_store_port (
    .clk              (clk),
    .scan_en          (scan_en),
    .port_reset       (core_port_reset),
    .logic_reset      (core_logic_reset),
    .row_ready        (store_row_ready),
    .from_accumulator (store_from_accumulator),
    .tile_data        (rotated),
    .accumulator_data (accumulator_row),
    .row_tile         (store_tile),
    .row_index        (store_row),
    .row_slot         (store_slot),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_tile          (st_tile),
    .st_row           (st_row),
    .st_data          (st_data),
    .stall            (stall),
    .store_waiting    (store_waiting),
    .store_hold       (store_hold),
    .row_accepted     (row_accepted),
    .accepted_slot    (accepted_slot)
  );

  // COMPLETIONS
  logic [2:0] entries;

  tmu_completion u_completion (
    .clk              (clk),
    .port_reset       (core_port_reset),
    .logic_reset      (core_logic_reset),
    .allocate         (operation_accept),
    .allocate_illegal (operation_illegal),
    .allocate_id      (op_id),
    .allocate_slot    (completion_slot),
    .room             (completion_room),
    .access_done      (access_done),
    .access_slot      (perform.slot),
    .access_error     (perform.error),
    .dot_done         (dot_done),
    .dot_slot         (dot_slot),
    .row_accepted     (row_accepted),
    .accepted_slot    (accepted_slot),
    .cmp_valid        (cmp_valid),
    .cmp_ready        (cmp_ready),
    .cmp_id           (cmp_id),
    .cmp_error        (cmp_error),
    .entries          (entries)
  );

  // STATUS SNAPSHOT
  logic        request;
  logic        acknowledge;
  logic [52:0] hold;
  logic [2:0]  clear_sent;

  tmu_snapshot u_snapshot (
    .clk         (clk),
    .scan_en     (scan_en),
    .logic_reset (core_logic_reset),
    .request     (request),
    .acknowledge (acknowledge),
    .status      ({error_repeat, error_tag, error_operation, entries, enable_seen, entries != 3'd0}),
    .hold        (hold),
    .clear_sent  (clear_sent),
    .error_clear (error_clear)
  );

  // REGISTER PORT
  tmu_registers #(
    .COLUMNS (COLUMNS)
  ) u_registers (
    .cfg_clk     (cfg_clk),
    .scan_en     (scan_en),
    .port_reset  (config_port_reset),
    .logic_reset (config_logic_reset),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .mode_enable (mode_enable),
    .request     (request),
    .acknowledge (acknowledge),
    .hold        (hold),
    .core_reset  (core_logic_reset),
    .clear_sent  (clear_sent)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
