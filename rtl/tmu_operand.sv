// A-row register and the per-column A and B operand registers of the dot-product grid.
module tmu_operand (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 fetch_enable,
  input  logic                 operand_enable,
  input  logic [1:0]           a_pair,
  input  logic                 sign_a,
  input  logic                 sign_b,
  input  logic [7:0][63:0]     bank_data,
  input  logic [7:0][63:0]     rotated,
  output logic [3:0][143:0]    a_operand,
  output logic [3:0][143:0]    b_operand
);

  // A-ROW REGISTER
  // The row is kept as raw bank words, and each column picks its bank pair without an unskew.
  logic            row_clock;
  logic [7:0][63:0] a_row;

  tmu_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (fetch_enable),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    a_row <= bank_data;
  end

  // COLUMN OPERANDS
  // Each column has its own copy of the A select, so the broadcast is registered beside every column.
  // Bytes are registered with their ninth bit already extended, so no sign flag fans out into the grid.
  logic [127:0] a_select;
  logic [143:0] a_extended;

  assign a_select = {a_row[{a_pair, 1'b1}], a_row[{a_pair, 1'b0}]};

  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_a_byte
    assign a_extended[9*byte_index +: 9] = {sign_a && a_select[8*byte_index + 7], a_select[8*byte_index +: 8]};
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         column_clock;
    logic [143:0] a_register;
    logic [143:0] b_register;

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (operand_enable),
      .scan_en   (scan_en),
      .gated_clk (column_clock)
    );

    // Columns 0 and 1 take the even half, columns 2 and 3 the odd half, each 32 bits of a K-group word.
    logic [127:0] b_select;
    logic [143:0] b_extended;

    for (genvar group = 0; group < 4; group++) begin : g_group
      assign b_select[32*group +: 32] = rotated[2*group + column/2][32*(column%2) +: 32];
    end

    for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_b_byte
      assign b_extended[9*byte_index +: 9] = {sign_b && b_select[8*byte_index + 7], b_select[8*byte_index +: 8]};
    end

    always_ff @(posedge column_clock) begin
      a_register <= a_extended;
      b_register <= b_extended;
    end

    assign a_operand[column] = a_register;
    assign b_operand[column] = b_register;
  end

endmodule
