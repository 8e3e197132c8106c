// Completion queue, in issue order, with the completion output flops and the store row counts.
module tmu_completion (
  input  logic       clk,
  input  logic       port_reset,
  input  logic       logic_reset,

  input  logic       allocate,
  input  logic       allocate_illegal,
  input  logic [5:0] allocate_id,
  output logic [1:0] allocate_slot,
  output logic       room,

  input  logic       access_done,
  input  logic [1:0] access_slot,
  input  logic       access_error,
  input  logic       dot_done,
  input  logic [1:0] dot_slot,
  input  logic       row_accepted,
  input  logic [1:0] accepted_slot,

  output logic       cmp_valid,
  input  logic       cmp_ready,
  output logic [5:0] cmp_id,
  output logic       cmp_error,

  output logic [2:0] entries
);

  // QUEUE
  // An entry is reserved when its operation is registered, so an operation is only taken with room for
  // its completion. The output flops hold a fifth completion.
  logic [3:0][5:0] entry_id;
  logic [3:0]      entry_done;
  logic [3:0]      entry_error;
  logic [1:0]      head;
  logic [2:0]      count;
  logic            head_ready;
  logic            pop;
  logic [2:0]      count_next;

  assign allocate_slot = head + count[1:0];
  assign head_ready = count != 3'd0 && entry_done[head];
  assign pop = head_ready && (!cmp_valid || cmp_ready);
  assign count_next = count + {2'd0, allocate} - {2'd0, pop};
  assign room = count_next != 3'd4;
  assign entries = count + {2'd0, cmp_valid};

  // STORE ROW COUNTS
  logic [3:0][3:0] rows_accepted;
  logic            store_done;

  assign store_done = row_accepted && rows_accepted[accepted_slot] == 4'd15;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      rows_accepted <= '0;
    end else if (row_accepted) begin
      rows_accepted[accepted_slot] <= rows_accepted[accepted_slot] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      head <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      count <= count_next;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic selected;

    assign selected = allocate && allocate_slot == 2'(slot);

    always_ff @(posedge clk) begin
      if (logic_reset) begin
        entry_done[slot] <= 1'b0;
        entry_error[slot] <= 1'b0;
      end else if (selected) begin
        entry_done[slot] <= allocate_illegal;
        entry_error[slot] <= allocate_illegal;
      end else begin
        if ((access_done && access_slot == 2'(slot)) || (dot_done && dot_slot == 2'(slot)) || (store_done && accepted_slot == 2'(slot))) begin
          entry_done[slot] <= 1'b1;
        end
        if (access_done && access_slot == 2'(slot) && access_error) begin
          entry_error[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        entry_id[slot] <= allocate_id;
      end
    end
  end

  // OUTPUT FLOPS
  // cmp_ready drives the hold of these few flops directly.
  always_ff @(posedge clk) begin
    if (port_reset || logic_reset) begin
      cmp_valid <= 1'b0;
    end else if (!cmp_valid || cmp_ready) begin
      cmp_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      cmp_id <= 6'd0;
      cmp_error <= 1'b0;
    end else if (pop) begin
      cmp_id <= entry_id[head];
      cmp_error <= entry_error[head];
    end
  end

endmodule
