// Register port in the configuration clock domain, with the mode register and the status shadow.
module tmu_registers #(
  parameter int COLUMNS = 4
) (
  input  logic        cfg_clk,
  input  logic        scan_en,
  input  logic        port_reset,
  input  logic        logic_reset,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic        mode_enable,
  output logic        request,
  input  logic        acknowledge,
  input  logic [52:0] hold,
  input  logic        core_reset,
  output logic [2:0]  clear_sent
);

  localparam logic [7:0] ADDRESS_MODE       = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h04;
  localparam logic [7:0] ADDRESS_ERR_OP     = 8'h08;
  localparam logic [7:0] ADDRESS_ERR_TAG    = 8'h0C;
  localparam logic [7:0] ADDRESS_ERR_REPEAT = 8'h10;
  localparam logic [7:0] ADDRESS_INFO       = 8'h14;

  // CROSSINGS FROM THE CORE
  logic acknowledge_seen;
  logic core_in_reset;

  tmu_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  tmu_sync u_core_reset_sync (
    .clk      (cfg_clk),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // STATUS SHADOW
  // The shadow copies the core's hold register once the acknowledge matches the request, then asks again.
  logic        copy;
  logic        shadow_clock;
  logic [52:0] shadow;

  // The first match after a configuration reset only starts a round, so every copy that lands holds a
  // capture that answered a request toggle made after the reset.
  logic round_open;

  assign copy = acknowledge_seen == request;

  always_ff @(posedge cfg_clk) begin
    if (logic_reset) begin
      request <= 1'b0;
      round_open <= 1'b0;
    end else if (copy) begin
      request <= !request;
      round_open <= 1'b1;
    end
  end

  tmu_clock_gate u_shadow_gate (
    .clk       (cfg_clk),
    .enable    ((copy && round_open) || core_in_reset || logic_reset),
    .scan_en   (scan_en),
    .gated_clk (shadow_clock)
  );

  // While the core is in reset the shadow holds what the core will show once it leaves: no counts,
  // nothing in use and the mode register's enable, so a read just after the reset sees no stale counts.
  always_ff @(posedge shadow_clock) begin
    if (logic_reset) begin
      shadow <= '0;
    end else if (core_in_reset) begin
      shadow <= {51'd0, mode_enable, 1'b0};
    end else begin
      shadow <= hold;
    end
  end

  // A request is answered only where reg_ack can rise, so nothing acts without an acknowledge.
  logic answer;

  assign answer = reg_req && !reg_ack && !port_reset;

  // ERROR COUNT CLEARS
  // A clear waits in clear_pending for the next request toggle and then rides that round in clear_sent,
  // which changes only with the toggle, so the core can take it as held data.
  logic [2:0] clear_write;
  logic [2:0] clear_pending;

  assign clear_write = {3{answer && reg_write}} & {reg_addr == ADDRESS_ERR_REPEAT, reg_addr == ADDRESS_ERR_TAG,
                                                   reg_addr == ADDRESS_ERR_OP};

  always_ff @(posedge cfg_clk) begin
    if (logic_reset) begin
      clear_pending <= '0;
      clear_sent <= '0;
    end else if (copy) begin
      clear_pending <= '0;
      clear_sent <= clear_pending | clear_write;
    end else begin
      clear_pending <= clear_pending | clear_write;
    end
  end

  // REGISTER ACCESS
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDRESS_MODE:       read_value = {31'd0, mode_enable};
      ADDRESS_STATUS:     read_value = {25'd0, shadow[4:2], 1'b0, shadow[1], core_in_reset, shadow[0]};
      ADDRESS_ERR_OP:     read_value = {16'd0, shadow[20:5]};
      ADDRESS_ERR_TAG:    read_value = {16'd0, shadow[36:21]};
      ADDRESS_ERR_REPEAT: read_value = {16'd0, shadow[52:37]};
      ADDRESS_INFO:       read_value = {20'd0, 4'd2, 4'd8, 4'(COLUMNS)};
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (port_reset || logic_reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= answer;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (logic_reset) begin
      mode_enable <= 1'b1;
    end else if (answer && reg_write && reg_addr == ADDRESS_MODE) begin
      mode_enable <= reg_wdata[0];
    end
  end

  logic data_clock;

  tmu_clock_gate u_data_gate (
    .clk       (cfg_clk),
    .enable    (answer || logic_reset),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (logic_reset || reg_write) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
