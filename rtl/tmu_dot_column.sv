// One grid column: four K-group cells, the column reduce and the single-cycle accumulate.
module tmu_dot_column (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         product_enable,
  input  logic         cell_enable,
  input  logic         reduce_enable,
  input  logic         accumulate_enable,
  input  logic         forward_word,
  input  logic [143:0] a_operand,
  input  logic [143:0] b_operand,
  input  logic [31:0]  accumulator_word,
  output logic [31:0]  running_sum
);

  // STAGE CLOCKS
  logic product_clock;
  logic cell_clock;
  logic reduce_clock;
  logic accumulate_clock;

  tmu_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  tmu_clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (cell_enable),
    .scan_en   (scan_en),
    .gated_clk (cell_clock)
  );

  tmu_clock_gate u_reduce_gate (
    .clk       (clk),
    .enable    (reduce_enable),
    .scan_en   (scan_en),
    .gated_clk (reduce_clock)
  );

  tmu_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (accumulate_enable),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clock)
  );

  // K-GROUP CELLS
  logic signed [18:0] cell_sum [4];

  for (genvar group = 0; group < 4; group++) begin : g_cell
    tmu_dot_cell u_cell (
      .product_clock (product_clock),
      .cell_clock    (cell_clock),
      .a_bytes       (a_operand[36*group +: 36]),
      .b_bytes       (b_operand[36*group +: 36]),
      .cell_sum      (cell_sum[group])
    );
  end

  // COLUMN REDUCE
  // Compressed to sum and carry words first, as in the cell, so one carry-propagate add remains.
  logic signed [20:0] column_sum;
  logic [20:0]        group_sum [4];
  logic [20:0]        first_sum;
  logic [20:0]        first_carry;
  logic [20:0]        second_sum;
  logic [20:0]        second_carry;

  for (genvar group = 0; group < 4; group++) begin : g_group_sum
    assign group_sum[group] = 21'(cell_sum[group]);
  end

  assign first_sum = group_sum[0] ^ group_sum[1] ^ group_sum[2];
  assign first_carry = ((group_sum[0] & group_sum[1]) | (group_sum[0] & group_sum[2]) | (group_sum[1] & group_sum[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ group_sum[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & group_sum[3]) | (first_carry & group_sum[3])) << 1;

  always_ff @(posedge reduce_clock) begin
    column_sum <= second_sum + second_carry;
  end

  // ACCUMULATE
  // The kb = 0 item adds into the accumulator word, later items into the column's own running sum.
  logic [31:0] addend;

  assign addend = forward_word ? accumulator_word : running_sum;

  always_ff @(posedge accumulate_clock) begin
    running_sum <= addend + 32'(column_sum);
  end

endmodule
