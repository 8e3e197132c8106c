// Reset release for one clock domain, with the port flops reset one stage ahead of the logic.
module tmu_reset (
  input  logic clk,
  input  logic reset_n,
  output logic port_reset,
  output logic logic_reset
);

  logic reset_n_sync;

  tmu_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_n_sync)
  );

  assign port_reset = !reset_n_sync;

  // The logic enters reset one cycle after the handshake flops, which stay low until it has left.
  always_ff @(posedge clk) begin
    logic_reset <= port_reset;
  end

endmodule
