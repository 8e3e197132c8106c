// Core side of the status snapshot: a hold register refilled on each request from the register port.
module tmu_snapshot (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        logic_reset,
  input  logic        request,
  output logic        acknowledge,
  input  logic [52:0] status,
  output logic [52:0] hold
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

endmodule
