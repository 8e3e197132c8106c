// Two accumulator banks with their word zero flags, the accumulator word register and store assembly.
module tmu_accumulator (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              logic_reset,
  input  logic              store_read,
  input  logic              load_write,
  input  logic [6:0]        address,
  input  logic [1:0][63:0]  load_data,

  input  logic              zero_set,
  input  logic              zero_accumulator,
  input  logic              dot_read,
  input  logic [6:0]        dot_read_address,
  input  logic              word_enable,
  output logic [3:0][31:0]  accumulator_word,
  input  logic              writeback_enable,
  input  logic [6:0]        writeback_address,
  input  logic [3:0][31:0]  writeback_data,

  input  logic              assembly_enable,
  input  logic [1:0]        assembly_word,
  output logic [511:0]      store_data
);

  // READ PORT
  logic             read_enable;
  logic [6:0]       read_address;
  logic [1:0][63:0] read_data;
  logic [1:0][63:0] masked_data;

  assign read_enable = store_read || dot_read;
  assign read_address = dot_read ? dot_read_address : address;

  // WRITE PORT
  logic             write_enable;
  logic [6:0]       write_address;
  logic [1:0][63:0] write_data;

  assign write_enable = writeback_enable || load_write;
  assign write_address = writeback_enable ? writeback_address : address;
  assign write_data = writeback_enable ? writeback_data : load_data;

  // BANKS
  // Bank 0 holds columns 4np and 4np+1 (an even chunk), bank 1 columns 4np+2 and 4np+3.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tmu_acc_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[bank])
    );
  end

  // ZERO FLAGS
  // A flag is taken with each read and masks the word when it is used, in the grid and on the store path.
  logic [127:0] zero_flag;
  logic         read_zero;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      zero_flag <= '0;
    end else begin
      if (write_enable) begin
        zero_flag[write_address] <= 1'b0;
      end
      // Each half is set with constant bounds. A variable part-select here becomes a shift by a negative
      // offset in the Yosys netlist, and Verilator evaluates that shift wrongly for accumulator 9.
      if (zero_set) begin
        if (zero_accumulator) begin
          zero_flag[127:64] <= '1;
        end else begin
          zero_flag[63:0] <= '1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_zero <= zero_flag[read_address];
    end
  end

  assign masked_data = read_zero ? '0 : read_data;

  // ACCUMULATOR WORD REGISTER
  logic word_clock;

  tmu_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    accumulator_word <= masked_data;
  end

  // STORE ASSEMBLY
  // Three words of a row wait here, and the fourth goes straight from the banks to the output register.
  logic [2:0][127:0] assembly;

  for (genvar word = 0; word < 3; word++) begin : g_assembly
    logic         assembly_clock;
    logic [127:0] word_register;

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (assembly_enable && assembly_word == 2'(word)),
      .scan_en   (scan_en),
      .gated_clk (assembly_clock)
    );

    always_ff @(posedge assembly_clock) begin
      word_register <= masked_data;
    end

    assign assembly[word] = word_register;
  end

  assign store_data = {masked_data, assembly};

endmodule
