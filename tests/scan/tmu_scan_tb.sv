`timescale 1ns/1ps
module tmu_scan_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 100;      // bits checked beyond the longest chain
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_OVERLAP = 32;  // bits that a measured length must explain

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;

  wire op_ready;
  wire cmp_valid;
  wire [5:0] cmp_id;
  wire cmp_error;
  wire ld_ready;
  wire st_valid;
  wire [3:0] st_tile;
  wire [3:0] st_row;
  wire [511:0] st_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  // Functional inputs idle, resets released
  tmu dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (1'b1),
    .op_valid   (1'b0),
    .op_ready   (op_ready),
    .op_code    (2'd0),
    .op_tile    (4'd0),
    .op_src_a   (3'd0),
    .op_src_b   (3'd0),
    .op_sign_a  (1'b0),
    .op_sign_b  (1'b0),
    .op_id      (6'd0),
    .cmp_valid  (cmp_valid),
    .cmp_ready  (1'b1),
    .cmp_id     (cmp_id),
    .cmp_error  (cmp_error),
    .ld_valid   (1'b0),
    .ld_ready   (ld_ready),
    .ld_tile    (4'd0),
    .ld_row     (4'd0),
    .ld_data    (512'd0),
    .st_valid   (st_valid),
    .st_ready   (1'b1),
    .st_tile    (st_tile),
    .st_row     (st_row),
    .st_data    (st_data),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  logic [15:0] sent [MAX_CYCLES];
  logic [15:0] seen [MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  // Steps a 32-bit Galois LFSR (taps 32, 22, 2, 1).
  function automatic logic [31:0] next_state(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // A chain of n stages returns bit t - n + 1 after edge t, inverted when n is odd.
  function automatic int mismatches(input int chain, input int stages, input logic invert, input int cycles,
                                    input int limit);
    int count = 0;
    for (int t = stages - 1; t < cycles && count < limit; t++)
      if (seen[t][chain] !== (sent[t - stages + 1][chain] ^ invert)) count++;
    return count;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;
    int flops;

    longest = 0;
    failures = 0;
    flops = 0;

    // CHAIN LENGTHS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int stages;
      stages = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), stages) || stages < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = stages;
      if (length[chain] > longest) longest = length[chain];
      flops += length[chain];
      lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains longer than %0d cycles", MAX_CYCLES - WINDOW);
      $finish;
    end

    // SHIFT
    // scan_en is high from time 0, so every clock gate is open before the first edge.
    #20;
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = next_state(lfsr[chain]);
      end
      sent[t] = scan_in;
      #5;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      clk = 1'b0;
      cfg_clk = 1'b0;
      seen[t] = scan_out;
    end

    // CHECK
    // The measured length is the shortest delay that explains every bit seen after it, in either polarity.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int measured;
      logic measured_invert;
      logic invert;

      // Block variables here are static, so each is set in the loop.
      measured = 0;
      measured_invert = 1'b0;
      invert = length[chain][0];
      errors = mismatches(chain, length[chain], invert, cycles, cycles);
      for (int stages = 1; stages <= cycles - MIN_OVERLAP && measured == 0; stages++)
        for (int polarity = 0; polarity < 2 && measured == 0; polarity++)
          if (mismatches(chain, stages, polarity[0], cycles, 1) == 0) begin
            measured = stages;
            measured_invert = polarity[0];
          end

      if (errors != 0) failures++;
      if (measured == 0)
        $display("chain %2d  listed %4d  measured none  %s  errors %0d of %0d  FAIL", chain, length[chain],
                 "inverted -  ", errors, cycles - length[chain] + 1);
      else
        $display("chain %2d  listed %4d  measured %4d  inverted %-3s  errors %0d of %0d  %s", chain,
                 length[chain], measured, measured_invert ? "yes" : "no", errors, cycles - length[chain] + 1,
                 errors == 0 ? "PASS" : "FAIL");
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
