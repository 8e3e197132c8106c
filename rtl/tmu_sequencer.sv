// Issue register, bank access sequencer and load acceptance of the tile matrix unit.
module tmu_sequencer
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        port_reset,
  input  logic        logic_reset,
  input  logic        enable_seen,
  input  logic        stall,
  input  logic        store_hold,

  input  logic        op_valid,
  output logic        op_ready,
  input  logic [1:0]  op_code,
  input  logic [3:0]  op_tile,
  input  logic [2:0]  op_src_a,
  input  logic [2:0]  op_src_b,
  input  logic        op_sign_a,
  input  logic        op_sign_b,

  output logic        operation_accept,
  output logic        operation_illegal,
  input  logic [1:0]  completion_slot,
  input  logic        completion_room,

  output logic        ld_ready,
  input  logic        load_valid,
  input  logic [3:0]  load_tile,
  input  logic [3:0]  load_row,
  input  logic        store_pending,
  input  logic        writeback_pending,

  output access_t     perform,

  input  logic [2:0]  error_clear,      // ERR_REPEAT, ERR_TAG, ERR_OP
  output logic [15:0] error_operation,
  output logic [15:0] error_tag,
  output logic [15:0] error_repeat
);

  // ISSUE REGISTER
  logic       issue_valid;            // accesses left to place
  logic       issue_fresh;            // first access not yet made
  logic [1:0] issue_code;
  logic [3:0] issue_tile;
  logic [2:0] issue_src_a;
  logic [2:0] issue_src_b;
  logic       issue_sign_a;
  logic       issue_sign_b;
  logic [1:0] issue_slot;
  logic [3:0] sequence_row;
  logic [4:0] sequence_step;

  logic       issue_valid_next;
  logic       issue_fresh_next;
  logic       single_next;

  // S0 ACCESS REGISTER
  access_t    access;
  logic       access_valid_next;

  // LOAD STATE
  logic [4:0]  load_accepted;
  logic [15:0] load_written;
  logic        load_error;
  logic [1:0]  ready_history;
  logic        beat_active;
  logic [1:0]  beat;
  logic [3:0]  beat_row;
  logic        beat_keep;
  logic        beat_final;

  // ISSUE DECODE
  logic op_legal;
  logic op_register;
  logic issue_accumulator;
  logic issue_single;
  logic issue_sequenced;
  logic [4:0] last_step;

  assign op_legal = (op_tile < 4'd10) && !(op_code == OP_DOT && !op_tile[3]);
  assign operation_accept = op_valid && op_ready;
  assign operation_illegal = !op_legal;
  assign op_register = operation_accept && op_legal;

  assign issue_accumulator = issue_tile[3];
  assign issue_single = issue_code == OP_ZERO && issue_accumulator;
  assign issue_sequenced = issue_code != OP_LOAD;

  always_comb begin
    case (issue_code)
      OP_DOT:   last_step = 5'd16;
      OP_STORE: last_step = issue_accumulator ? 5'd3 : 5'd0;
      default:  last_step = 5'd0;
    endcase
  end

  // FIRST ACCESS
  // The first access of an operation is decoded straight from the issue register, so it skips S0.
  access_t first;

  always_comb begin
    first = '0;
    first.valid = 1'b1;
    first.enable = 1'b1;
    first.accumulator = issue_tile[0];
    first.sign_a = issue_sign_a;
    first.sign_b = issue_sign_b;
    first.tile = issue_tile;
    first.slot = issue_slot;
    case (issue_code)
      OP_DOT: begin
        first.kind = KIND_FETCH;
        first.address = {4{issue_src_a, 4'd0}};
      end
      OP_STORE: begin
        if (issue_accumulator) begin
          first.kind = KIND_STORE_ACC;
          first.address = {4{issue_tile[0], 6'd0}};
        end else begin
          first.kind = KIND_STORE_TILE;
          first.address = {4{issue_tile[2:0], 4'd0}};
        end
      end
      default: begin
        if (issue_accumulator) begin
          first.kind = KIND_ZERO_ACC;
          first.finish = 1'b1;
        end else begin
          first.kind = KIND_WRITE_TILE;
          first.zero = 1'b1;
          first.address = {4{issue_tile[2:0], 4'd0}};
        end
      end
    endcase
  end

  // PLANNED ACCESS
  access_t    planned;
  logic [3:0] step_index;
  logic       sequence_last;

  assign step_index = sequence_step[3:0] - 4'd1;
  assign sequence_last = sequence_row == 4'd15 && sequence_step == last_step;

  always_comb begin
    planned = '0;
    planned.valid = 1'b1;
    planned.enable = 1'b1;
    planned.accumulator = issue_tile[0];
    planned.sign_a = issue_sign_a;
    planned.sign_b = issue_sign_b;
    planned.tile = issue_tile;
    planned.slot = issue_slot;
    planned.row = sequence_row;
    case (issue_code)
      OP_DOT: begin
        if (sequence_step == 5'd0) begin
          planned.kind = KIND_FETCH;
          planned.address = {4{issue_src_a, sequence_row}};
        end else begin
          planned.kind = KIND_MULTIPLY;
          planned.pass = step_index[3:2];
          planned.block = step_index[1:0];
          planned.rotate = step_index[3:2];
          planned.last = sequence_last;
          planned.writeback = step_index[1:0] == 2'd3;
          planned.address = {issue_src_b, step_index[1:0], 2'd3 - step_index[3:2], issue_src_b, step_index[1:0], 2'd2 - step_index[3:2], issue_src_b, step_index[1:0], 2'd1 - step_index[3:2], issue_src_b, step_index[1:0], 2'd0 - step_index[3:2]};
        end
      end
      OP_STORE: begin
        if (issue_accumulator) begin
          planned.kind = KIND_STORE_ACC;
          planned.pass = sequence_step[1:0];
          planned.address = {4{issue_tile[0], sequence_row, sequence_step[1:0]}};
        end else begin
          planned.kind = KIND_STORE_TILE;
          planned.rotate = sequence_row[1:0];
          planned.address = {4{issue_tile[2:0], sequence_row}};
        end
      end
      default: begin
        planned.kind = KIND_WRITE_TILE;
        planned.zero = 1'b1;
        planned.finish = sequence_row == 4'd15;
        planned.address = {4{issue_tile[2:0], sequence_row}};
      end
    endcase
  end

  // LOAD ACCESSES
  logic    load_keep;
  logic    load_repeat;
  logic    load_final;
  logic    load_error_next;
  logic    load_place;
  access_t load_access;

  assign load_keep = load_tile == issue_tile;
  assign load_repeat = load_keep && load_written[load_row];
  assign load_final = load_accepted == 5'd15;
  assign load_error_next = load_error || !load_keep || load_repeat;
  assign load_place = load_valid || beat_active;

  always_comb begin
    load_access = '0;
    load_access.valid = 1'b1;
    load_access.tile = issue_tile;
    load_access.slot = issue_slot;
    if (beat_active) begin
      load_access.kind = KIND_LOAD_ACC;
      load_access.enable = beat_keep;
      load_access.rotate = 2'd0 - beat;
      load_access.address = {4{issue_tile[0], beat_row, beat}};
      load_access.finish = beat_final && beat == 2'd3;
      load_access.error = load_error;
    end else if (issue_accumulator) begin
      load_access.kind = KIND_LOAD_ACC;
      load_access.enable = load_keep;
      load_access.address = {4{issue_tile[0], load_row, 2'd0}};
    end else begin
      load_access.kind = KIND_WRITE_TILE;
      load_access.enable = load_keep;
      load_access.rotate = load_row[1:0];
      load_access.address = {4{issue_tile[2:0], load_row}};
      load_access.finish = load_final;
      load_access.error = load_error_next;
    end
  end

  // PLACEMENT
  logic first_pending;
  logic sequence_place;
  logic load_done;

  assign first_pending = issue_valid && issue_fresh && !access.valid;
  assign sequence_place = !stall && issue_valid && issue_sequenced && !issue_single && !(issue_fresh && access.valid);
  assign load_done = load_place && load_access.finish;

  always_comb begin
    if (stall) begin
      access_valid_next = access.valid || first_pending;
    end else begin
      access_valid_next = sequence_place || load_place;
    end
  end

  always_comb begin
    issue_valid_next = issue_valid;
    if (op_register) begin
      issue_valid_next = 1'b1;
    end else if (first_pending && issue_single) begin
      issue_valid_next = 1'b0;
    end else if (sequence_place && sequence_last) begin
      issue_valid_next = 1'b0;
    end else if (load_done) begin
      issue_valid_next = 1'b0;
    end
  end

  assign issue_fresh_next = op_register ? op_code != OP_LOAD : issue_fresh && !first_pending;
  assign single_next = op_register ? op_code == OP_ZERO && op_tile[3] : issue_single;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      issue_valid <= 1'b0;
      issue_fresh <= 1'b0;
    end else begin
      issue_valid <= issue_valid_next;
      issue_fresh <= issue_fresh_next;
    end
  end

  always_ff @(posedge clk) begin
    if (op_register) begin
      issue_code <= op_code;
      issue_tile <= op_tile;
      issue_src_a <= op_src_a;
      issue_src_b <= op_src_b;
      issue_sign_a <= op_sign_a;
      issue_sign_b <= op_sign_b;
      issue_slot <= completion_slot;
    end
  end

  // Counters start at the second access, since the first comes from the issue register.
  always_ff @(posedge clk) begin
    if (op_register) begin
      sequence_row <= (op_code == OP_DOT || op_tile[3]) ? 4'd0 : 4'd1;
      sequence_step <= (op_code == OP_DOT || op_tile[3]) ? 5'd1 : 5'd0;
    end else if (sequence_place) begin
      if (sequence_step == last_step) begin
        sequence_row <= sequence_row + 4'd1;
        sequence_step <= 5'd0;
      end else begin
        sequence_step <= sequence_step + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      access <= '0;
    end else if (stall) begin
      if (first_pending) begin
        access <= first;
      end
    end else if (sequence_place) begin
      access <= planned;
    end else if (load_place) begin
      access <= load_access;
    end else begin
      access.valid <= 1'b0;
    end
  end

  always_comb begin
    perform = access.valid ? access : first;
    perform.valid = access.valid || first_pending;
  end

  // LOAD ROWS
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      load_accepted <= 5'd0;
      load_written <= '0;
      load_error <= 1'b0;
    end else if (op_register) begin
      load_accepted <= 5'd0;
      load_written <= '0;
      load_error <= 1'b0;
    end else if (load_valid) begin
      load_accepted <= load_accepted + 5'd1;
      load_written[load_row] <= load_written[load_row] || load_keep;
      load_error <= load_error_next;
    end
  end

  // An accumulator row takes four write cycles, so its load beats follow the row out of the input register.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      beat_active <= 1'b0;
      beat <= 2'd0;
    end else if (load_valid && issue_accumulator) begin
      beat_active <= 1'b1;
      beat <= 2'd1;
    end else if (beat_active) begin
      beat_active <= beat != 2'd3;
      beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      beat_row <= load_row;
      beat_keep <= load_keep;
      beat_final <= load_final;
    end
  end

  // ISSUE AND LOAD HANDSHAKES
  logic        load_current;
  logic [4:0]  accepted_next;
  logic        load_room;
  logic        load_pace;

  assign load_current = issue_valid && issue_code == OP_LOAD;
  assign accepted_next = load_accepted + {4'd0, load_valid};
  assign load_room = accepted_next + {4'd0, ld_ready} < 5'd16;
  assign load_pace = issue_accumulator ? !writeback_pending && !ld_ready && ready_history == 2'd0 : 1'b1;

  // op_ready rises once every access of the current operation is made or waits in S0, or when a
  // single-access operation waits with S0 empty. A store stall then never strands an access behind
  // a newly registered operation. store_hold keeps op_ready low at the one edge at which the store
  // port stalls although st_ready was high at the edge before.
  always_ff @(posedge clk) begin
    if (port_reset || logic_reset) begin
      op_ready <= 1'b0;
      ld_ready <= 1'b0;
    end else begin
      op_ready <= enable_seen && completion_room && !store_hold && (!issue_valid_next || (issue_fresh_next && single_next && !access_valid_next));
      ld_ready <= load_current && !store_pending && load_pace && load_room;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      ready_history <= 2'd0;
    end else begin
      ready_history <= {ready_history[0], ld_ready};
    end
  end

  // ERROR COUNTS
  // An illegal operation is counted one cycle after it is taken, which keeps the count off the 410 ps input path.
  logic illegal_accepted;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      illegal_accepted <= 1'b0;
    end else begin
      illegal_accepted <= operation_accept && !op_legal;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      error_operation <= '0;
      error_tag <= '0;
      error_repeat <= '0;
    end else begin
      // A clear restarts the count from the event of its own cycle, so no event is lost.
      if (error_clear[0]) begin
        error_operation <= {15'd0, illegal_accepted};
      end else if (illegal_accepted && error_operation != 16'hFFFF) begin
        error_operation <= error_operation + 16'd1;
      end
      if (error_clear[1]) begin
        error_tag <= {15'd0, load_valid && !load_keep};
      end else if (load_valid && !load_keep && error_tag != 16'hFFFF) begin
        error_tag <= error_tag + 16'd1;
      end
      if (error_clear[2]) begin
        error_repeat <= {15'd0, load_valid && load_repeat};
      end else if (load_valid && load_repeat && error_repeat != 16'hFFFF) begin
        error_repeat <= error_repeat + 16'd1;
      end
    end
  end

endmodule
