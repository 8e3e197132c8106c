// One dot-product cell: four products of sign-extended INT8 bytes and their exact 19-bit sum.
module tmu_dot_cell (
  input  logic               product_clock,
  input  logic               cell_clock,
  input  logic [35:0]        a_bytes,
  input  logic [35:0]        b_bytes,
  output logic signed [18:0] cell_sum
);

  // PRODUCTS
  logic signed [16:0] product [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [8:0]  a_value;
    logic signed [8:0]  b_value;
    logic signed [16:0] full_product;

    assign a_value = a_bytes[9*lane +: 9];
    assign b_value = b_bytes[9*lane +: 9];
    assign full_product = a_value * b_value;

    // Every product lies in -32640 to 65025, so 17 bits hold it exactly.
    always_ff @(posedge product_clock) begin
      product[lane] <= full_product;
    end
  end

  // CELL SUM
  always_ff @(posedge cell_clock) begin
    cell_sum <= 19'(product[0]) + 19'(product[1]) + 19'(product[2]) + 19'(product[3]);
  end

endmodule
