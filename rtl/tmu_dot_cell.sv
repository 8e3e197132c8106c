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
  // The four products are first compressed to a sum word and a carry word, so the stage holds one carry-propagate
  // add instead of three. The words wrap at 19 bits, which holds the exact sum.
  logic [18:0] addend [4];
  logic [18:0] first_sum;
  logic [18:0] first_carry;
  logic [18:0] second_sum;
  logic [18:0] second_carry;

  for (genvar lane = 0; lane < 4; lane++) begin : g_addend
    assign addend[lane] = 19'(product[lane]);
  end

  assign first_sum = addend[0] ^ addend[1] ^ addend[2];
  assign first_carry = ((addend[0] & addend[1]) | (addend[0] & addend[2]) | (addend[1] & addend[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ addend[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & addend[3]) | (first_carry & addend[3])) << 1;

  always_ff @(posedge cell_clock) begin
    cell_sum <= second_sum + second_carry;
  end

endmodule
