// Core side of the status snapshot: a hold register refilled on each request from the register port.
module tmu_snapshot (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        logic_reset,
  input  logic        request,
  output logic        acknowledge,
  input  logic [52:0] status,
  output logic [52:0] hold,
  input  logic [2:0]  clear_sent,
  output logic [2:0]  error_clear
);

  logic request_seen;
  logic capture;
  logic hold_clock;

  tmu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign capture = request_seen != acknowledge || logic_reset;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  tmu_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  // The hold register changes only with the acknowledge toggle, so the register port copies settled data.
  always_ff @(posedge hold_clock) begin
    if (logic_reset) begin
      hold <= '0;
    end else begin
      hold <= status;
    end
  end

  // ERROR COUNT CLEARS
  // The clear bits change only with the request toggle, so they are taken with the hold register and
  // applied in the cycle after the capture.
  logic [2:0] clear_taken;
  logic       captured;

  always_ff @(posedge hold_clock) begin
    if (logic_reset) begin
      clear_taken <= '0;
    end else begin
      clear_taken <= clear_sent;
    end
  end

  always_ff @(posedge clk) begin
    captured <= capture && !logic_reset;
  end

  assign error_clear = captured ? clear_taken : 3'b000;

endmodule
