// South load input register, the second load register beside the banks and the write rotation.
module tmu_load_port (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             logic_reset,
  input  logic             ld_valid,
  input  logic             ld_ready,
  input  logic [3:0]       ld_tile,
  input  logic [3:0]       ld_row,
  input  logic [511:0]     ld_data,
  output logic             load_valid,
  output logic [3:0]       load_tile,
  output logic [3:0]       load_row,
  input  logic [1:0]       rotate,
  input  logic             zero,
  output logic [7:0][63:0] write_data
);

  // INPUT REGISTER
  // Data flops load whenever ld_ready is high, so ld_valid reaches only the valid flop.
  logic             input_clock;
  logic [7:0][63:0] input_row;

  tmu_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ld_ready),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_row <= ld_data;
    load_tile <= ld_tile;
    load_row <= ld_row;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= ld_valid && ld_ready;
    end
  end

  // BANK-SIDE REGISTER
  logic             bank_side_clock;
  logic [7:0][63:0] bank_side_row;

  tmu_clock_gate u_bank_side_gate (
    .clk       (clk),
    .enable    (load_valid),
    .scan_en   (scan_en),
    .gated_clk (bank_side_clock)
  );

  always_ff @(posedge bank_side_clock) begin
    bank_side_row <= input_row;
  end

  // WRITE ROTATION
  // Bank 2p + h takes chunk 2((p - rotate) mod 4) + h. A zero row is forced here for ZERO.
  for (genvar pair = 0; pair < 4; pair++) begin : g_rotate
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [1:0] source;

      assign source = 2'(pair) - rotate;
      assign write_data[2*pair + half] = zero ? 64'd0 : bank_side_row[{source, 1'(half)}];
    end
  end

endmodule
