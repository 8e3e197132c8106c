`timescale 1ns/1ps
module tmu_xprop_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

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

  integer unknown_cycles = 0;
  integer checked_cycles = 0;

  // every input held at a known value
  tmu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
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
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  always #0.4545 clk = ~clk;
  always #2.5 cfg_clk = ~cfg_clk;

  // CONTROL OUTPUTS AFTER RESET
  task check_outputs;
    begin
      checked_cycles = checked_cycles + 1;
      if ($isunknown({op_ready, ld_ready, st_valid, cmp_valid, reg_ack, cmp_id, cmp_error, st_tile, st_row})) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("unknown at %0t: op_ready %b ld_ready %b st_valid %b cmp_valid %b reg_ack %b cmp_id %b cmp_error %b st_tile %b st_row %b",
                   $time, op_ready, ld_ready, st_valid, cmp_valid, reg_ack, cmp_id, cmp_error, st_tile, st_row);
      end
    end
  endtask

  initial begin
    repeat (4) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // judged from the sixth core edge after release, inside the reset and outside it
    repeat (6) @(negedge clk);
    repeat (40) begin
      @(negedge clk);
      check_outputs;
    end
    repeat (4) begin
      @(negedge cfg_clk);
      check_outputs;
    end

    if (unknown_cycles != 0 || checked_cycles == 0)
      $display("XPROP FAIL: %0d of %0d samples had an unknown control output", unknown_cycles, checked_cycles);
    else
      $display("XPROP PASS: %0d samples", checked_cycles);
    $finish;
  end

endmodule
