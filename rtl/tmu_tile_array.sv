// Eight skewed tile banks with their bank data registers and the read rotation.
module tmu_tile_array (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             bank_enable,
  input  logic             bank_write,
  input  logic [3:0][6:0]  address,
  input  logic [7:0][63:0] write_data,
  input  logic             capture_enable,
  input  logic [1:0]       rotate,
  output logic [7:0][63:0] bank_data,
  output logic [7:0][63:0] rotated
);

  // BANKS AND BANK DATA REGISTERS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [63:0] read_data;
    logic        data_clock;
    logic [63:0] data_register;

    tmu_tile_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (address[bank/2]),
      .write_data (write_data[bank]),
      .read_data  (read_data)
    );

    tmu_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (capture_enable),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_register <= read_data;
    end

    assign bank_data[bank] = data_register;
  end

  // READ ROTATION
  // Within each half, word 2q + h takes bank 2((q + rotate) mod 4) + h: the B K-groups of a pass or
  // the chunks of a stored row.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_rotate
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [1:0] source;

      assign source = 2'(quarter) + rotate;
      assign rotated[2*quarter + half] = bank_data[{source, 1'(half)}];
    end
  end

endmodule
