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

  // The acknowledge follows the synchronized request through a core reset, so a reset neither answers a
  // request nor starts a round, and each capture answers one request toggle.
  assign capture = request_seen != acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  tmu_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  // The hold register changes only with the acknowledge toggle, so the register port copies settled data.
  always_ff @(posedge hold_clock) begin
    hold <= status;
  end

  // ERROR COUNT CLEARS
  // The clear bits change only with the request toggle, so they are taken with the hold register and
  // applied in the cycle after the capture.
  logic [2:0] clear_taken;
  logic       captured;

  always_ff @(posedge hold_clock) begin
    clear_taken <= clear_sent;
  end

  always_ff @(posedge clk) begin
    captured <= capture && !logic_reset;
  end

  assign error_clear = captured ? clear_taken : 3'b000;

endmodule
