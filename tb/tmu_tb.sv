module tmu_tb;

  import tmu_model_pkg::*;

  localparam int CMP_ENTRIES = 5;              // four queue entries and the output flops
  localparam int DOT_CYCLES = 272;
  localparam int MODE_SETTLE_CYCLES = 40;      // MODE write to the core's view, through the synchronizer
  localparam int PROGRESS_LIMIT = 20000;
  localparam int REG_ACK_LIMIT = 32;
  localparam realtime SHADOW_AGE_NS = 3000.0;  // oldest register shadow a read may return
  localparam int SHADOW_WAIT_CYCLES = 3400;    // just over SHADOW_AGE_NS at 0.909 ns

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h02;
  localparam logic [31:0] STATUS_ENABLE = 32'h04;
  localparam logic [31:0] STATUS_ENTRIES = 32'h70;

  // CLOCKS AND RESETS
  real period_ns = 0.909;
  real cfg_period_ns = 5.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // ISSUE AND COMPLETION PINS
  logic op_valid = 1'b0;
  wire op_ready;
  logic [1:0] op_code = '0;
  logic [3:0] op_tile = '0;
  logic [2:0] op_src_a = '0;
  logic [2:0] op_src_b = '0;
  logic op_sign_a = 1'b0;
  logic op_sign_b = 1'b0;
  logic [5:0] op_id = '0;
  wire cmp_valid;
  logic cmp_ready = 1'b0;
  wire [5:0] cmp_id;
  wire cmp_error;

  // LOAD AND STORE PINS
  logic ld_valid = 1'b0;
  wire ld_ready;
  logic [3:0] ld_tile = '0;
  logic [3:0] ld_row = '0;
  logic [511:0] ld_data = '0;
  wire st_valid;
  logic st_ready = 1'b0;
  wire [3:0] st_tile;
  wire [3:0] st_row;
  wire [511:0] st_data;

  // REGISTER AND SCAN PINS
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  tmu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_code    (op_code),
    .op_tile    (op_tile),
    .op_src_a   (op_src_a),
    .op_src_b   (op_src_b),
    .op_sign_a  (op_sign_a),
    .op_sign_b  (op_sign_b),
    .op_id      (op_id),
    .cmp_valid  (cmp_valid),
    .cmp_ready  (cmp_ready),
    .cmp_id     (cmp_id),
    .cmp_error  (cmp_error),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_tile    (ld_tile),
    .ld_row     (ld_row),
    .ld_data    (ld_data),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_tile    (st_tile),
    .st_row     (st_row),
    .st_data    (st_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // A private generator keeps the streams the same in every simulator and netlist run.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed_value);
      state = seed_value;
    endfunction

    function int unsigned next32();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int below(int limit);
      return int'(next32() % 32'(limit));
    endfunction

    function row_t row();
      row_t value;
      for (int word = 0; word < 16; word++)
        value[32*word +: 32] = next32();
      return value;
    endfunction

    // bytes drawn from -128, 127, 255, 0 and 1
    function row_t extreme_row();
      logic [7:0] choices [5] = '{8'h80, 8'h7F, 8'hFF, 8'h00, 8'h01};
      row_t value;
      for (int i = 0; i < 64; i++)
        value[8*i +: 8] = choices[below(5)];
      return value;
    endfunction

    // accumulator words a little below the signed and unsigned wrap points
    function row_t wrap_row();
      row_t value;
      for (int word = 0; word < 16; word++)
        value[32*word +: 32] = (word % 2 == 0) ? 32'h7FFF_FFF0 - 32'(below(16))
                                               : 32'hFFFF_FFF0 - 32'(below(16));
      return value;
    endfunction
  endclass

  // RECORDS
  class op_record;
    logic [1:0] code;
    logic [3:0] tile;
    logic [2:0] src_a;
    logic [2:0] src_b;
    bit sign_a;
    bit sign_b;
    logic [5:0] id;
    bit legal;

    // rows as offered on the load port
    logic [3:0] row_tile [ROWS];
    logic [3:0] row_index [ROWS];
    row_t row_data [ROWS];
    int rows_offered;

    int present_edge;
    bit registered;
    int reg_edge;
    bit expected_error;
    int load_count;
    int load_last_edge;

    // expected store rows, taken from the model at registration
    row_t store_data [ROWS];
    bit store_known [ROWS];
    bit [ROWS-1:0] store_seen;
    int rows_seen;
    int next_in_order;
    bit out_of_order;

    function new();
      code = '0;
      tile = '0;
      src_a = '0;
      src_b = '0;
      sign_a = 1'b0;
      sign_b = 1'b0;
      id = '0;
      legal = 1'b0;
      rows_offered = 0;
      present_edge = 0;
      registered = 1'b0;
      reg_edge = 0;
      expected_error = 1'b0;
      load_count = 0;
      load_last_edge = 0;
      store_seen = '0;
      rows_seen = 0;
      next_in_order = 0;
      out_of_order = 1'b0;
      for (int i = 0; i < ROWS; i++) begin
        row_tile[i] = '0;
        row_index[i] = 4'(i);
        row_data[i] = '0;
        store_data[i] = '0;
        store_known[i] = 1'b0;
      end
    endfunction

    // kind: 0 random, 1 extreme bytes, 2 accumulator words near wrap
    function void fill_rows(int kind, bit shuffle, random_source source);
      for (int i = 0; i < ROWS; i++) begin
        row_tile[i] = tile;
        row_index[i] = 4'(i);
        row_data[i] = (kind == 1) ? source.extreme_row() : (kind == 2) ? source.wrap_row() : source.row();
      end
      if (shuffle)
        for (int i = ROWS - 1; i > 0; i--) begin
          int j;
          logic [3:0] swap;
          j = source.below(i + 1);
          swap = row_index[i];
          row_index[i] = row_index[j];
          row_index[j] = swap;
        end
    endfunction

    function void fill_constant(logic [7:0] value);
      for (int i = 0; i < ROWS; i++)
        row_data[i] = {64{value}};
    endfunction

    function void take_expected(tmu_model source);
      for (int row = 0; row < ROWS; row++) begin
        store_data[row] = source.store_row(tile, 4'(row));
        store_known[row] = source.store_known(tile, 4'(row));
      end
    endfunction
  endclass

  class reg_request;
    bit write;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit done;
    bit aborted;

    function new(bit write_in, logic [7:0] addr_in, logic [31:0] wdata_in);
      write = write_in;
      addr = addr_in;
      wdata = wdata_in;
      rdata = '0;
      done = 1'b0;
      aborted = 1'b0;
    endfunction
  endclass

  typedef struct {
    realtime at;
    logic [31:0] value;
  } sample_t;

  // BENCH STATE
  string test_name = "";
  bit trace = 1'b0;
  int seed = 1;
  random_source rng = new(64'h2545F4914F6CDD1D);
  tmu_model model = new();

  op_record issue_queue [$];
  op_record presenting = null;
  op_record load_queue [$];
  op_record inflight [$];
  op_record store_pending [$];
  op_record current_op = null;
  int issue_gap = 0;
  int next_id = 0;
  int outstanding = 0;

  // agent settings, changed by the tests
  int op_gap_pct = 0;
  int op_gap_max = 0;
  int ld_valid_pct = 100;
  bit load_early = 1'b0;
  bit ld_noise = 1'b0;
  int st_ready_pct = 100;
  bit st_pulse = 1'b0;
  bit st_refuse_armed = 1'b0;
  logic [3:0] st_refuse_tile = '0;
  logic [3:0] st_refuse_row = '0;
  int st_refuse_length = 0;
  int cmp_ready_pct = 100;
  bit cmp_hold = 1'b0;

  // agent state
  bit ld_offering = 1'b0;
  bit ld_offer_real = 1'b0;
  int st_refuse_left = 0;
  bit st_valid_last = 1'b0;
  bit st_ready_last = 1'b0;
  bit st_refused_last = 1'b0;
  bit cmp_refused_last = 1'b0;
  logic [5:0] cmp_id_last = '0;
  bit cmp_error_last = 1'b0;

  // core clock edges and reset window
  int edge_count = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_closed = 1'b0;
  bit core_started = 1'b0;  // outputs are judged once the first core reset has closed the ports
  bit core_flush_due = 1'b0;
  int core_reset_left = 12;
  bit core_reset_model = 1'b1;
  int core_flushes = 0;

  // rule tracking
  int last_refusal_edge = -100;
  int last_st_ready_low = -100;
  int last_full_edge = -100;
  int last_mode_zero_edge = -100;
  int last_progress_edge = 0;
  bit mode_zero_pending = 1'b0;
  int mode_zero_since = 0;
  int max_outstanding = 0;

  // figures and counts
  int bubble_pairs = 0;
  int latency_checks = 0;
  int rows_checked = 0;
  int completions_checked = 0;
  int reads_checked = 0;
  int dot_pairs = 0;
  int dot_spacing_max = 0;
  longint dot_spacing_sum = 0;
  int reset_windows = 0;
  int cfg_reset_windows = 0;

  // configuration clock edges and register port
  int cfg_edge_count = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit cfg_closed = 1'b0;
  bit cfg_started = 1'b0;  // the same for the register port
  bit cfg_flush_due = 1'b0;
  int cfg_reset_left = 4;
  reg_request reg_queue [$];
  reg_request reg_active = null;
  bit reg_ack_last = 1'b0;
  bit reg_ack_hold = 1'b0;
  int reg_wait = 0;

  sample_t status_history [$];
  sample_t err_op_history [$];
  sample_t err_tag_history [$];
  sample_t err_repeat_history [$];

  // FAILURE
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, core edge %0d, time %0t)", reason, test_name, edge_count, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    return rng.next32();
  endfunction

  function automatic int random_below(int limit);
    return rng.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return rng.below(100) < percent;
  endfunction

  function automatic row_t random_row();
    return rng.row();
  endfunction

  function automatic bit is_accumulator(logic [3:0] tile);
    return tile == 4'd8 || tile == 4'd9;
  endfunction

  // HISTORIES FOR REGISTER READS
  function automatic void history_note(ref sample_t history [$], input logic [31:0] value);
    sample_t entry;
    if (history.size() > 0 && history[history.size()-1].value == value)
      return;
    entry.at = $realtime;
    entry.value = value;
    history.push_back(entry);
    while (history.size() > 2 && history[1].at < $realtime - 2.0 * SHADOW_AGE_NS)
      void'(history.pop_front());
  endfunction

  function automatic void history_force(ref sample_t history [$], input logic [31:0] value);
    sample_t entry;
    entry.at = $realtime;
    entry.value = value;
    history.push_back(entry);
  endfunction

  // A read may return any value the source held within SHADOW_AGE_NS before the acknowledge.
  function automatic bit history_allows(ref sample_t history [$], input logic [31:0] value,
                                        input logic [31:0] mask);
    realtime oldest;
    oldest = $realtime - SHADOW_AGE_NS;
    for (int i = 0; i < history.size(); i++) begin
      if (history[i].at > $realtime)
        break;
      if (i + 1 < history.size() && history[i+1].at <= oldest)
        continue;
      if ((history[i].value & mask) == (value & mask))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] status_model();
    logic [31:0] value;
    value = '0;
    value[0] = outstanding > 0;
    value[1] = core_reset_model;
    value[2] = model.mode_enable;
    value[6:4] = (outstanding > 7) ? 3'd7 : 3'(outstanding);
    return value;
  endfunction

  function automatic void note_core_state();
    history_note(status_history, status_model());
    history_note(err_op_history, model.err_op);
    history_note(err_tag_history, model.err_tag);
    history_note(err_repeat_history, model.err_repeat);
  endfunction

  // CLOCKS
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
    end
  end

  // RESET WINDOWS
  // Handshake outputs must be low from the third rising edge after the reset pin falls
  // until the third rising edge after it rises.
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      core_high_edges = 0;
      core_low_edges++;
      core_reset_model = 1'b1;
      if (core_low_edges == 3) begin
        core_closed = 1'b1;
        core_started = 1'b1;
        core_flush_due = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges == 3)
        core_closed = 1'b0;
      if (core_high_edges == 4)
        core_reset_model = 1'b0;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edge_count++;
    if (!cfg_rst_n) begin
      cfg_high_edges = 0;
      cfg_low_edges++;
      if (cfg_low_edges == 3) begin
        cfg_closed = 1'b1;
        cfg_started = 1'b1;
        cfg_flush_due = 1'b1;
      end
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges++;
      if (cfg_high_edges == 3)
        cfg_closed = 1'b0;
    end
  end

  // CORE RESET FLUSH
  // Transfers up to the third edge were taken and are now discarded with everything in flight.
  function automatic void core_flush();
    inflight.delete();
    store_pending.delete();
    outstanding = 0;
    while (load_queue.size() > 0 && load_queue[0].registered)
      void'(load_queue.pop_front());
    ld_offering = 1'b0;
    current_op = null;
    model.reset_core();
    core_flushes++;
    reset_windows++;
  endfunction

  // NO-BUBBLE RULE
  function automatic void check_no_bubble(op_record previous, op_record op, int at_edge);
    int expected;
    bit held;
    bit exempt;
    if (previous == null)
      return;
    if (!previous.legal)
      expected = previous.reg_edge + 1;
    else begin
      case (previous.code)
        OP_LOAD: begin
          if (previous.load_count < ROWS) begin
            fail($sformatf("op %0d registered before LOAD %0d received its 16 rows", op.id, previous.id));
            return;
          end
          expected = previous.load_last_edge + (is_accumulator(previous.tile) ? 5 : 2);
        end
        OP_STORE: expected = previous.reg_edge + (is_accumulator(previous.tile) ? 64 : 16);
        OP_ZERO: expected = previous.reg_edge + (is_accumulator(previous.tile) ? 1 : 16);
        default: expected = previous.reg_edge + DOT_CYCLES;
      endcase
    end

    if (at_edge < expected)
      fail($sformatf("op %0d registered at edge %0d, before the last bank access of op %0d (edge %0d)",
                     op.id, at_edge, previous.id, expected));

    held = op.present_edge <= ((expected - 2 > previous.reg_edge) ? expected - 2 : previous.reg_edge);
    exempt = last_refusal_edge >= previous.reg_edge - 1
          || last_full_edge >= expected - 3
          || last_mode_zero_edge >= expected - MODE_SETTLE_CYCLES;
    if (held && !exempt) begin
      bubble_pairs++;
      if (at_edge > expected)
        fail($sformatf("bubble: op %0d (code %0d tile %0d) registered at edge %0d, expected %0d after op %0d (code %0d tile %0d)",
                       op.id, op.code, op.tile, at_edge, expected, previous.id, previous.code, previous.tile));
      if (op.code == OP_DOT && previous.code == OP_DOT && previous.legal && op.legal) begin
        dot_pairs++;
        dot_spacing_sum += at_edge - previous.reg_edge;
        if (at_edge - previous.reg_edge > dot_spacing_max)
          dot_spacing_max = at_edge - previous.reg_edge;
      end
    end
  endfunction

  // REGISTRATION
  function automatic void register_op(op_record op, int at_edge);
    if (outstanding >= CMP_ENTRIES)
      fail($sformatf("op %0d accepted with %0d completions outstanding", op.id, outstanding));
    if (!model.mode_enable && at_edge - mode_zero_since > MODE_SETTLE_CYCLES)
      fail($sformatf("op %0d accepted while MODE.enable is 0", op.id));
    check_no_bubble(current_op, op, at_edge);

    op.registered = 1'b1;
    op.reg_edge = at_edge;
    op.legal = model.issue(op.code, op.tile, op.src_a, op.src_b, op.sign_a, op.sign_b);
    op.expected_error = !op.legal;
    if (op.legal && op.code == OP_STORE) begin
      op.take_expected(model);
      store_pending.push_back(op);
    end
    inflight.push_back(op);
    outstanding++;
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;
    current_op = op;
  endfunction

  // LOAD ROW
  function automatic void accept_load_row(int at_edge);
    op_record head;
    int index;
    bit done;
    if (!ld_offer_real || load_queue.size() == 0) begin
      fail($sformatf("load row (tile %0d row %0d) accepted while no LOAD is current", ld_tile, ld_row));
      return;
    end
    head = load_queue[0];
    if (current_op != head || !head.registered || head.load_count >= ROWS) begin
      fail($sformatf("row %0d of LOAD %0d accepted while that LOAD is not current", ld_row, head.id));
      return;
    end
    index = head.rows_offered;
    head.rows_offered++;
    head.load_count++;
    done = model.load_transfer(head.row_tile[index], head.row_index[index], head.row_data[index]);
    if (done) begin
      head.expected_error = model.load_error;
      head.load_last_edge = at_edge;
      void'(load_queue.pop_front());
    end
    ld_offering = 1'b0;
  endfunction

  // STORE ROW
  function automatic void accept_store_row(int sample_edge);
    op_record store;
    int row;
    store = null;
    row = int'(st_row);
    foreach (store_pending[i]) begin
      if (store_pending[i].tile == st_tile && !store_pending[i].store_seen[row]) begin
        store = store_pending[i];
        break;
      end
    end
    if (store == null) begin
      fail($sformatf("unexpected store row: tile %0d row %0d", st_tile, st_row));
      return;
    end
    if (store.store_known[row] && st_data !== store.store_data[row])
      fail($sformatf("STORE %0d tile %0d row %0d data mismatch: expected %0h, seen %0h",
                     store.id, store.tile, row, store.store_data[row], st_data));
    rows_checked++;
    store.store_seen[row] = 1'b1;
    store.rows_seen++;
    if (row != store.next_in_order)
      store.out_of_order = 1'b1;
    store.next_in_order = row + 1;
    if (store.rows_seen == ROWS) begin
      foreach (store_pending[i]) begin
        if (store_pending[i] == store) begin
          store_pending.delete(i);
          break;
        end
      end
    end
  endfunction

  // COMPLETION
  function automatic void accept_completion();
    op_record op;
    if (inflight.size() == 0) begin
      fail($sformatf("completion id %0d with no operation outstanding", cmp_id));
      return;
    end
    op = inflight.pop_front();
    outstanding--;
    completions_checked++;
    if (cmp_id !== op.id || cmp_error !== op.expected_error)
      fail($sformatf("completion: expected id %0d error %0d, seen id %0d error %0d",
                     op.id, op.expected_error, cmp_id, cmp_error));
    if (op.legal && op.code == OP_LOAD && op.load_count != ROWS)
      fail($sformatf("LOAD %0d completed after %0d rows", op.id, op.load_count));
    if (op.legal && op.code == OP_STORE && op.rows_seen != ROWS)
      fail($sformatf("STORE %0d completed with %0d of its rows accepted", op.id, op.rows_seen));
  endfunction

  // STORE LATENCY AND ORDER
  // With st_ready high, row r is at the pins by edge reg + 4 + r (register tile) or reg + 5 + 4r (accumulator).
  function automatic void check_store_timing();
    foreach (store_pending[i]) begin
      op_record store;
      int first;
      int step;
      int due;
      store = store_pending[i];
      if (last_st_ready_low >= store.reg_edge - 2)
        continue;
      first = is_accumulator(store.tile) ? 5 : 4;
      step = is_accumulator(store.tile) ? 4 : 1;
      if (edge_count < store.reg_edge + first)
        continue;
      due = (edge_count - store.reg_edge - first) / step + 1;
      if (due > ROWS)
        due = ROWS;
      if (edge_count == store.reg_edge + first)
        latency_checks++;
      if (store.rows_seen < due)
        fail($sformatf("STORE %0d of tile %0d registered at edge %0d: %0d rows at the pins by edge %0d, expected %0d",
                       store.id, store.tile, store.reg_edge, store.rows_seen, edge_count, due));
      if (store.out_of_order)
        fail($sformatf("STORE %0d rows out of order without back-pressure", store.id));
    end
  endfunction

  // CORE CLOCK STEP
  // Runs at the falling edge: outputs are those of the last rising edge, and the inputs
  // driven here are taken at the next one, so every transfer is known in advance.
  always @(negedge clk) core_step();

  function automatic void core_step();
    int next_edge;
    bit issue_transfer;
    bit load_transfer;
    bit store_transfer;
    bit cmp_transfer;
    next_edge = edge_count + 1;

    // reset pin
    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
    end else
      rst_n = 1'b1;

    if (core_flush_due) begin
      core_flush_due = 1'b0;
      core_flush();
    end
    if (core_closed && (op_ready || ld_ready || st_valid || cmp_valid))
      fail($sformatf("handshake output high in the core reset window (op_ready %0d ld_ready %0d st_valid %0d cmp_valid %0d)",
                     op_ready, ld_ready, st_valid, cmp_valid));

    // held outputs
    if (rst_n && !core_closed && core_low_edges == 0) begin
      if (cmp_refused_last && !(cmp_valid && cmp_id == cmp_id_last && cmp_error == cmp_error_last))
        fail("completion changed or dropped while refused");
      if (st_refused_last && !st_valid)
        fail("st_valid dropped after a refused row");
    end

    // issue agent
    if (presenting == null) begin
      if (issue_gap > 0)
        issue_gap--;
      else if (issue_queue.size() > 0) begin
        presenting = issue_queue.pop_front();
        presenting.present_edge = edge_count;
      end
    end
    if (presenting != null) begin
      op_valid = 1'b1;
      op_code = presenting.code;
      op_tile = presenting.tile;
      op_src_a = presenting.src_a;
      op_src_b = presenting.src_b;
      op_sign_a = presenting.sign_a;
      op_sign_b = presenting.sign_b;
      op_id = presenting.id;
    end else begin
      op_valid = 1'b0;
      {op_code, op_tile, op_src_a, op_src_b, op_sign_a, op_sign_b, op_id} = 20'(random32());
    end

    // load agent
    ld_offer_real = 1'b0;
    if (load_queue.size() > 0 && (load_queue[0].registered || load_early)
        && (ld_offering || chance(ld_valid_pct))) begin
      op_record head;
      head = load_queue[0];
      ld_offering = 1'b1;
      ld_offer_real = 1'b1;
      ld_valid = 1'b1;
      ld_tile = head.row_tile[head.rows_offered];
      ld_row = head.row_index[head.rows_offered];
      ld_data = head.row_data[head.rows_offered];
    end else if (ld_noise && chance(30) && !(current_op != null && current_op.legal
                 && current_op.code == OP_LOAD && current_op.load_count < ROWS)) begin
      ld_valid = 1'b1;
      ld_tile = 4'(random32());
      ld_row = 4'(random32());
      ld_data = random_row();
    end else begin
      ld_valid = 1'b0;
      ld_tile = 4'(random32());
      ld_row = 4'(random32());
    end

    // store receiver
    if (st_pulse)
      st_ready = st_valid_last && !st_ready_last;
    else if (st_refuse_armed || st_refuse_left > 0) begin
      if (st_refuse_armed && st_valid && st_tile == st_refuse_tile && st_row == st_refuse_row) begin
        st_refuse_armed = 1'b0;
        st_refuse_left = st_refuse_length;
      end
      if (st_refuse_left > 0) begin
        st_ready = 1'b0;
        st_refuse_left--;
      end else
        st_ready = 1'b1;
    end else
      st_ready = chance(st_ready_pct);
    st_valid_last = st_valid;
    st_ready_last = st_ready;
    if (!st_ready)
      last_st_ready_low = edge_count;

    // completion receiver
    cmp_ready = !cmp_hold && chance(cmp_ready_pct);

    // transfers at the next rising edge
    // Flops start at random in netlist runs, so nothing is judged before the first reset has acted.
    issue_transfer = core_started && op_valid && op_ready;
    load_transfer = core_started && ld_valid && ld_ready;
    store_transfer = core_started && st_valid && st_ready;
    cmp_transfer = core_started && cmp_valid && cmp_ready;

    if (trace && (issue_transfer || load_transfer || store_transfer || cmp_transfer))
      $display("edge %0d:%s%s%s%s", next_edge,
               issue_transfer ? $sformatf(" op %0d code %0d tile %0d", op_id, op_code, op_tile) : "",
               load_transfer ? $sformatf(" load tile %0d row %0d", ld_tile, ld_row) : "",
               store_transfer ? $sformatf(" store tile %0d row %0d", st_tile, st_row) : "",
               cmp_transfer ? $sformatf(" completion %0d error %0d", cmp_id, cmp_error) : "");
    if (load_transfer)
      accept_load_row(next_edge);
    if (store_transfer)
      accept_store_row(edge_count);
    if (cmp_transfer)
      accept_completion();
    if (issue_transfer) begin
      register_op(presenting, next_edge);
      presenting = null;
      issue_gap = (op_gap_max > 0 && chance(op_gap_pct)) ? 1 + random_below(op_gap_max) : 0;
    end
    if (issue_transfer || load_transfer || store_transfer || cmp_transfer)
      last_progress_edge = edge_count;

    cmp_refused_last = cmp_valid && !cmp_ready;
    cmp_id_last = cmp_id;
    cmp_error_last = cmp_error;
    st_refused_last = st_valid && !st_ready;
    if (st_refused_last)
      last_refusal_edge = next_edge;
    if (outstanding >= 3)
      last_full_edge = next_edge;
    if (!model.mode_enable || mode_zero_pending)
      last_mode_zero_edge = next_edge;

    check_store_timing();
    note_core_state();

    if (edge_count - last_progress_edge > PROGRESS_LIMIT
        && (outstanding > 0 || presenting != null) && model.mode_enable && !cmp_hold)
      fail("watchdog: no transfer for a long time with work outstanding");
  endfunction

  // CONFIGURATION RESET FLUSH
  function automatic void cfg_flush();
    if (reg_active != null) begin
      reg_active.aborted = 1'b1;
      reg_active.done = 1'b1;
      reg_active = null;
    end
    reg_ack_hold = 1'b0;
    mode_zero_pending = 1'b0;
    model.reset_cfg();
    // The shadow is cleared, so reads may return zero until the next copy from the core.
    history_force(status_history, '0);
    history_force(err_op_history, '0);
    history_force(err_tag_history, '0);
    history_force(err_repeat_history, '0);
    cfg_reset_windows++;
  endfunction

  // REGISTER READ CHECK
  function automatic void check_register(reg_request request, logic [31:0] data);
    reads_checked++;
    if (request.write) begin
      if (data !== '0)
        fail($sformatf("reg_rdata %0h on a write acknowledge", data));
      model.register_write(request.addr, request.wdata);
      if (request.addr == ADDR_MODE)
        mode_zero_pending = 1'b0;
      return;
    end
    case (request.addr)
      ADDR_STATUS: begin
        if ((data & ~(STATUS_BUSY | STATUS_CORE_RESET | STATUS_ENABLE | STATUS_ENTRIES)) != 0)
          fail($sformatf("STATUS reserved bits set: %0h", data));
        if (!history_allows(status_history, data, STATUS_CORE_RESET))
          fail($sformatf("STATUS.core_reset read %0d", data[1]));
        if (!data[1]) begin
          if (!history_allows(status_history, data, STATUS_BUSY))
            fail($sformatf("STATUS.busy read %0d", data[0]));
          if (!history_allows(status_history, data, STATUS_ENABLE))
            fail($sformatf("STATUS.enable read %0d", data[2]));
          if (!history_allows(status_history, data, STATUS_ENTRIES))
            fail($sformatf("STATUS entries in use read %0d", data[6:4]));
        end
      end
      ADDR_ERR_OP: begin
        if (data[31:16] != 0 || !history_allows(err_op_history, data, 32'hFFFF))
          fail($sformatf("ERR_OP read %0d, model %0d", data, model.err_op));
      end
      ADDR_ERR_TAG: begin
        if (data[31:16] != 0 || !history_allows(err_tag_history, data, 32'hFFFF))
          fail($sformatf("ERR_TAG read %0d, model %0d", data, model.err_tag));
      end
      ADDR_ERR_REPEAT: begin
        if (data[31:16] != 0 || !history_allows(err_repeat_history, data, 32'hFFFF))
          fail($sformatf("ERR_REPEAT read %0d, model %0d", data, model.err_repeat));
      end
      default: begin
        if (data !== model.register_read(request.addr))
          fail($sformatf("register %0h read %0h, expected %0h", request.addr, data,
                         model.register_read(request.addr)));
      end
    endcase
  endfunction

  // CONFIGURATION CLOCK STEP
  always @(negedge cfg_clk) cfg_step();

  function automatic void cfg_step();
    bit present_next;

    // reset pin
    if (cfg_reset_left > 0) begin
      cfg_rst_n = 1'b0;
      cfg_reset_left--;
    end else
      cfg_rst_n = 1'b1;

    if (cfg_flush_due) begin
      cfg_flush_due = 1'b0;
      cfg_flush();
    end
    if (cfg_closed && reg_ack)
      fail("reg_ack high in the configuration reset window");

    // acknowledge
    present_next = 1'b0;
    if (reg_ack && !cfg_closed && cfg_started) begin
      if (reg_ack_last)
        fail("reg_ack high in two consecutive cycles");
      if (reg_active == null)
        fail("reg_ack without a request");
      else begin
        // Acknowledges inside the first reset edges are taken but not judged.
        if (cfg_low_edges == 0)
          check_register(reg_active, reg_rdata);
        reg_active.rdata = reg_rdata;
        reg_active.done = 1'b1;
        reg_active = null;
      end
      reg_ack_hold = 1'b1;
    end else if (reg_ack_hold) begin
      reg_ack_hold = 1'b0;
      present_next = 1'b1;
    end else if (reg_active == null)
      present_next = 1'b1;
    else begin
      reg_wait++;
      if (reg_wait > REG_ACK_LIMIT && cfg_low_edges == 0 && !cfg_closed)
        fail($sformatf("no reg_ack for the request to %0h", reg_active.addr));
    end
    reg_ack_last = reg_ack && !cfg_closed && cfg_started;

    // requester
    if (present_next) begin
      if (reg_queue.size() > 0 && cfg_rst_n) begin
        reg_active = reg_queue.pop_front();
        reg_wait = 0;
        reg_req = 1'b1;
        reg_write = reg_active.write;
        reg_addr = reg_active.addr;
        reg_wdata = reg_active.write ? reg_active.wdata : random32();
        if (reg_active.write && reg_active.addr == ADDR_MODE && !reg_active.wdata[0]) begin
          if (model.mode_enable && !mode_zero_pending)
            mode_zero_since = edge_count;
          mode_zero_pending = 1'b1;
        end
      end else begin
        reg_req = 1'b0;
        reg_write = 1'(random32());
        reg_addr = 8'(random32());
        reg_wdata = random32();
      end
    end
  endfunction

  // TEST HELPERS
  function automatic op_record new_op(logic [1:0] code, logic [3:0] tile, logic [2:0] src_a = '0,
                                      logic [2:0] src_b = '0, bit sign_a = 1'b0, bit sign_b = 1'b0);
    op_record op;
    op = new();
    op.code = code;
    op.tile = tile;
    op.src_a = src_a;
    op.src_b = src_b;
    op.sign_a = sign_a;
    op.sign_b = sign_b;
    op.id = 6'(next_id);
    next_id++;
    op.legal = op_legal(code, tile);
    return op;
  endfunction

  function automatic void push_op(op_record op);
    issue_queue.push_back(op);
    if (op.legal && op.code == OP_LOAD)
      load_queue.push_back(op);
  endfunction

  // kind: 0 random, 1 extreme bytes, 2 accumulator words near wrap
  function automatic op_record load_op(logic [3:0] tile, int kind = 0, bit shuffle = 1'b0);
    op_record op;
    op = new_op(OP_LOAD, tile);
    op.fill_rows(kind, shuffle, rng);
    return op;
  endfunction

  function automatic void load(logic [3:0] tile, int kind = 0, bit shuffle = 1'b0);
    push_op(load_op(tile, kind, shuffle));
  endfunction

  function automatic void load_constant(logic [3:0] tile, logic [7:0] value);
    op_record op;
    op = load_op(tile);
    op.fill_constant(value);
    push_op(op);
  endfunction

  function automatic void store(logic [3:0] tile);
    push_op(new_op(OP_STORE, tile));
  endfunction

  function automatic void zero(logic [3:0] tile);
    push_op(new_op(OP_ZERO, tile));
  endfunction

  function automatic void dot(logic [3:0] acc, logic [2:0] src_a, logic [2:0] src_b, bit sign_a, bit sign_b);
    push_op(new_op(OP_DOT, acc, src_a, src_b, sign_a, sign_b));
  endfunction

  function automatic void random_op();
    int pick;
    pick = random_below(100);
    if (pick < 22)
      load(4'(random_below(10)), random_below(3) == 0 ? 1 : 0, chance(50));
    else if (pick < 52)
      store(4'(random_below(10)));
    else if (pick < 66)
      zero(4'(random_below(10)));
    else
      dot(4'(8 + random_below(2)), 3'(random32()), 3'(random32()), 1'(random32()), 1'(random32()));
  endfunction

  function automatic void random_knobs();
    op_gap_pct = random_below(4) == 0 ? 0 : 30;
    op_gap_max = 1 + random_below(6);
    ld_valid_pct = 40 + random_below(61);
    st_ready_pct = 40 + random_below(61);
    cmp_ready_pct = 40 + random_below(61);
  endfunction

  function automatic void steady_knobs();
    op_gap_pct = 0;
    op_gap_max = 0;
    ld_valid_pct = 100;
    st_ready_pct = 100;
    cmp_ready_pct = 100;
    st_pulse = 1'b0;
    load_early = 1'b0;
    ld_noise = 1'b0;
    cmp_hold = 1'b0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 60000);
    int start;
    start = edge_count;
    while (issue_queue.size() > 0 || presenting != null || inflight.size() > 0
           || store_pending.size() > 0 || load_queue.size() > 0) begin
      @(posedge clk);
      if (edge_count - start > limit)
        fail($sformatf("timeout waiting for idle: %0d queued, %0d outstanding, %0d stores, %0d loads",
                       issue_queue.size(), outstanding, store_pending.size(), load_queue.size()));
    end
  endtask

  function automatic reg_request make_request(bit write, logic [7:0] addr, logic [31:0] wdata);
    reg_request request;
    request = new(write, addr, wdata);
    return request;
  endfunction

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    reg_request request;
    request = new(write, addr, wdata);
    reg_queue.push_back(request);
    while (!request.done)
      @(posedge cfg_clk);
    rdata = request.rdata;
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_expect(logic [7:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %0h read %0h, expected %0h under mask %0h", addr, data, value, mask));
  endtask

  // Operations queued inside the reset are presented from the first cycle after it.
  function automatic void after_reset();
    zero(4'd8);
    load(4'd4);
    dot(4'd8, 3'd4, 3'd4, 1'b1, 1'b0);
    store(4'd8);
  endfunction

  task automatic core_reset(int cycles);
    core_reset_left = cycles;
    while (!core_closed)
      @(posedge clk);
    after_reset();
    while (core_reset_left > 0 || !rst_n)
      @(posedge clk);
  endtask

  task automatic cfg_reset(int cycles);
    cfg_reset_left = cycles;
    while (!cfg_closed)
      @(posedge cfg_clk);
    // presented in the first cycle after the reset ends
    reg_queue.push_back(make_request(1'b0, ADDR_INFO, '0));
    while (cfg_reset_left > 0 || !cfg_rst_n)
      @(posedge cfg_clk);
  endtask

  // Loads every tile so that the model holds known contents.
  function automatic void load_all(bit shuffle = 1'b0);
    for (int tile = 0; tile < TILES; tile++)
      load(4'(tile), 0, shuffle);
  endfunction

  // TESTS
  task automatic test_directed();
    steady_knobs();

    // every tile in and out
    load(4'd0);
    load(4'd1);
    load_constant(4'd2, 8'h80);
    load_constant(4'd3, 8'h7F);
    load_constant(4'd4, 8'hFF);
    load(4'd5, 1);
    load(4'd6, 1);
    load(4'd7, 0, 1'b1);
    for (int tile = 0; tile < 8; tile++)
      store(4'(tile));
    load(4'd8);
    load(4'd9, 2);
    store(4'd8);
    store(4'd9);
    wait_idle();

    // four sign pairs on random and extreme data
    for (int signs = 0; signs < 4; signs++) begin
      zero(4'd8);
      dot(4'd8, 3'd0, 3'd1, signs[1], signs[0]);
      store(4'd8);
      dot(4'd9, 3'd5, 3'd6, signs[1], signs[0]);
      store(4'd9);
    end
    for (int signs = 0; signs < 4; signs++) begin
      zero(4'd8);
      dot(4'd8, 3'd2, 3'd2, signs[1], signs[0]);
      dot(4'd8, 3'd2, 3'd3, signs[1], signs[0]);
      store(4'd8);
      zero(4'd9);
      dot(4'd9, 3'd4, 3'd4, signs[1], signs[0]);
      dot(4'd9, 3'd3, 3'd4, signs[1], signs[0]);
      dot(4'd9, 3'd4, 3'd2, signs[1], signs[0]);
      store(4'd9);
    end
    wait_idle();

    // accumulation across the wrap points
    load(4'd9, 2);
    dot(4'd9, 3'd3, 3'd3, 1'b1, 1'b1);
    dot(4'd9, 3'd4, 3'd4, 1'b0, 1'b0);
    store(4'd9);
    load(4'd8, 2, 1'b1);
    dot(4'd8, 3'd2, 3'd3, 1'b1, 1'b1);
    store(4'd8);

    // DOT then STORE of the same and of the other accumulator
    dot(4'd8, 3'd0, 3'd1, 1'b1, 1'b0);
    store(4'd8);
    dot(4'd8, 3'd1, 3'd0, 1'b0, 1'b1);
    store(4'd9);
    dot(4'd9, 3'd6, 3'd7, 1'b1, 1'b1);
    store(4'd8);
    store(4'd9);

    // ZERO against the store path and the accumulate stage
    for (int acc = 8; acc < 10; acc++) begin
      zero(4'(acc));
      store(4'(acc));
      zero(4'(acc));
      dot(4'(acc), 3'd5, 3'd6, 1'b1, 1'b1);
      store(4'(acc));
      dot(4'(acc), 3'd7, 3'd5, 1'b0, 1'b0);
      zero(4'(acc));
      store(4'(acc));
      dot(4'(acc), 3'd0, 3'd1, 1'b0, 1'b1);
      dot(4'(acc), 3'd1, 3'd1, 1'b1, 1'b0);
      zero(4'(acc));
      dot(4'(acc), 3'd7, 3'd0, 1'b1, 1'b1);
      store(4'(acc));
    end
    wait_idle();

    // dependent pairs back to back
    load(4'd6);
    dot(4'd8, 3'd6, 3'd6, 1'b1, 1'b1);
    dot(4'd8, 3'd6, 3'd7, 1'b0, 1'b0);
    store(4'd8);
    load(4'd7, 0, 1'b1);
    store(4'd7);
    zero(4'd1);
    dot(4'd9, 3'd1, 3'd0, 1'b1, 1'b1);
    store(4'd9);
    store(4'd1);
    zero(4'd3);
    store(4'd3);
    load(4'd3, 1, 1'b1);
    store(4'd3);
    load(4'd1);
    dot(4'd8, 3'd0, 3'd1, 1'b1, 1'b1);
    load(4'd8, 0, 1'b1);
    store(4'd8);
    zero(4'd9);
    load(4'd9, 0, 1'b1);
    store(4'd9);
    dot(4'd9, 3'd1, 3'd3, 1'b0, 1'b1);
    load(4'd9);
    dot(4'd9, 3'd1, 3'd3, 1'b0, 1'b1);
    store(4'd9);
    wait_idle();
  endtask

  task automatic test_random();
    load_all(1'b1);
    random_knobs();
    for (int count = 0; count < 70; count++) begin
      if (count % 10 == 9)
        random_knobs();
      random_op();
      while (issue_queue.size() > 2)
        @(posedge clk);
    end
    wait_idle();
    for (int tile = 0; tile < TILES; tile++)
      store(4'(tile));
    wait_idle();
  endtask

  // One LOAD of 16 transfers with the given tags.
  function automatic void load_tagged(logic [3:0] tile, logic [3:0] tags [ROWS], logic [3:0] row_numbers [ROWS]);
    op_record op;
    op = load_op(tile);
    for (int i = 0; i < ROWS; i++) begin
      op.row_tile[i] = tags[i];
      op.row_index[i] = row_numbers[i];
    end
    push_op(op);
  endfunction

  task automatic test_errors();
    logic [3:0] tags [ROWS];
    logic [3:0] row_numbers [ROWS];
    logic [31:0] data;
    int loads;
    steady_knobs();
    load_all();
    wait_idle();

    // illegal operations between legal ones, with rows offered while nothing can take them
    ld_noise = 1'b1;
    for (int tile = 10; tile < 16; tile++) begin
      push_op(new_op(OP_LOAD, 4'(tile)));
      push_op(new_op(OP_STORE, 4'(tile)));
      push_op(new_op(OP_ZERO, 4'(tile)));
      push_op(new_op(OP_DOT, 4'(tile), 3'(tile), 3'(tile + 1), 1'b1, 1'b0));
    end
    for (int tile = 0; tile < 8; tile++)
      push_op(new_op(OP_DOT, 4'(tile), 3'd0, 3'd1, 1'b0, 1'b0));
    zero(4'd8);
    push_op(new_op(OP_DOT, 4'd3, 3'd0, 3'd1, 1'b1, 1'b1));
    dot(4'd8, 3'd0, 3'd1, 1'b1, 1'b1);
    push_op(new_op(OP_ZERO, 4'd12));
    store(4'd8);
    push_op(new_op(OP_STORE, 4'd15));
    push_op(new_op(OP_LOAD, 4'd10));
    store(4'd3);
    wait_idle();
    ld_noise = 1'b0;
    for (int tile = 0; tile < 8; tile++)
      store(4'(tile));
    wait_idle();
    read_expect(ADDR_ERR_TAG, 0);

    // wrong tags: rows dropped, counted, old contents kept
    for (int i = 0; i < ROWS; i++) begin
      tags[i] = 4'd2;
      row_numbers[i] = 4'(i);
    end
    tags[3] = 4'd3;
    tags[9] = 4'd8;
    tags[15] = 4'd12;
    load_tagged(4'd2, tags, row_numbers);
    store(4'd2);
    for (int i = 0; i < ROWS; i++)
      tags[i] = 4'd8;
    tags[0] = 4'd9;
    tags[14] = 4'd2;
    load_tagged(4'd8, tags, row_numbers);
    store(4'd8);

    // repeated rows, row 0 among them: last one wins, rows never sent keep their contents
    for (int i = 0; i < ROWS; i++) begin
      tags[i] = 4'd4;
      row_numbers[i] = 4'(i);
    end
    row_numbers[13] = 4'd0;
    row_numbers[14] = 4'd5;
    row_numbers[15] = 4'd5;
    load_tagged(4'd4, tags, row_numbers);
    store(4'd4);

    // a dropped row followed by the right one is not a repeat
    for (int i = 0; i < ROWS; i++) begin
      tags[i] = 4'd6;
      row_numbers[i] = 4'(15 - i);
    end
    tags[0] = 4'd7;
    row_numbers[1] = 4'd15;
    load_tagged(4'd6, tags, row_numbers);
    store(4'd6);

    // zero flags survive a LOAD that skips a row
    zero(4'd9);
    for (int i = 0; i < ROWS; i++) begin
      tags[i] = 4'd9;
      row_numbers[i] = 4'(i);
    end
    row_numbers[7] = 4'd2;
    load_tagged(4'd9, tags, row_numbers);
    store(4'd9);
    dot(4'd9, 3'd0, 3'd1, 1'b1, 1'b0);
    store(4'd9);
    wait_idle();
    if (model.err_op != 36 || model.err_tag != 6 || model.err_repeat != 4)
      fail($sformatf("error test bookkeeping: %0d %0d %0d", model.err_op, model.err_tag, model.err_repeat));

    // counts through the register port
    read_expect(ADDR_INFO, INFO_VALUE);
    wait_cycles(SHADOW_WAIT_CYCLES);
    read_expect(ADDR_ERR_OP, model.err_op);
    read_expect(ADDR_ERR_TAG, model.err_tag);
    read_expect(ADDR_ERR_REPEAT, model.err_repeat);

    // counts move while traffic runs, checked against their recent history
    load_tagged(4'd2, tags, row_numbers);
    push_op(new_op(OP_STORE, 4'd11));
    for (int i = 0; i < 12; i++) begin
      reg_read(ADDR_ERR_OP, data);
      reg_read(ADDR_ERR_TAG, data);
      reg_read(ADDR_ERR_REPEAT, data);
    end
    wait_idle();
    wait_cycles(SHADOW_WAIT_CYCLES);
    read_expect(ADDR_ERR_OP, model.err_op);
    read_expect(ADDR_ERR_TAG, model.err_tag);
    read_expect(ADDR_ERR_REPEAT, model.err_repeat);

    // ERR_OP saturates at 0xFFFF
    while (model.err_op + issue_queue.size() < COUNT_LIMIT + 3) begin
      if (issue_queue.size() < 4)
        push_op(new_op(OP_STORE, 4'(10 + random_below(6))));
      else
        @(posedge clk);
    end
    wait_idle();
    if (model.err_op != COUNT_LIMIT)
      fail($sformatf("ERR_OP model at %0d after saturation", model.err_op));
    wait_cycles(SHADOW_WAIT_CYCLES);
    read_expect(ADDR_ERR_OP, COUNT_LIMIT);
    read_expect(ADDR_ERR_TAG, model.err_tag);

    // ERR_TAG saturates at 0xFFFF
    for (int i = 0; i < ROWS; i++)
      tags[i] = 4'd3;
    loads = (COUNT_LIMIT - model.err_tag) / ROWS + 2;
    for (int i = 0; i < loads; i++) begin
      while (issue_queue.size() >= 4)
        @(posedge clk);
      load_tagged(4'd2, tags, row_numbers);
    end
    wait_idle();
    if (model.err_tag != COUNT_LIMIT)
      fail($sformatf("ERR_TAG model at %0d after saturation", model.err_tag));
    wait_cycles(SHADOW_WAIT_CYCLES);
    read_expect(ADDR_ERR_TAG, COUNT_LIMIT);
    read_expect(ADDR_ERR_OP, COUNT_LIMIT);
    read_expect(ADDR_ERR_REPEAT, model.err_repeat);
  endtask

  task automatic test_stalls();
    steady_knobs();
    load_all();
    wait_idle();

    // refused rows at the end of a STORE with a DOT, ZERO or LOAD right behind it
    for (int position = 12; position < 16; position++) begin
      for (int length = 1; length <= 4; length += 3) begin
        for (int next = 0; next < 4; next++) begin
          logic [3:0] tile;
          tile = (next == 2) ? 4'd8 : (next == 3) ? 4'd9 : 4'(position % 8);
          wait_idle();
          st_refuse_tile = tile;
          st_refuse_row = 4'(position);
          st_refuse_length = length;
          st_refuse_armed = 1'b1;
          store(tile);
          case (next)
            0: dot(4'd8, 3'(tile), 3'd1, 1'b1, 1'b0);
            1: zero(tile);
            2: zero(tile);
            default: dot(4'd9, 3'd2, 3'd3, 1'b0, 1'b1);
          endcase
          store(next == 0 ? 4'd8 : next == 3 ? 4'd9 : tile);
          if (next == 1 || next == 2)
            load(tile, 0, 1'b1);
          wait_idle();
          st_refuse_armed = 1'b0;
        end
      end
    end
    wait_idle();

    // a STORE then a LOAD of the same tile with the last rows refused
    st_refuse_tile = 4'd5;
    st_refuse_row = 4'd15;
    st_refuse_length = 3;
    st_refuse_armed = 1'b1;
    store(4'd5);
    load(4'd5, 0, 1'b1);
    store(4'd5);
    wait_idle();
    st_refuse_armed = 1'b0;

    // a receiver that answers st_valid one cycle later with a single-cycle st_ready
    st_pulse = 1'b1;
    store(4'd8);
    store(4'd9);
    dot(4'd8, 3'd0, 3'd1, 1'b1, 1'b1);
    store(4'd8);
    store(4'd2);
    store(4'd9);
    wait_idle();
    st_pulse = 1'b0;

    // completions held back over more operations than there are entries
    max_outstanding = 0;
    cmp_hold = 1'b1;
    zero(4'd8);
    zero(4'd9);
    push_op(new_op(OP_ZERO, 4'd13));
    zero(4'd3);
    zero(4'd8);
    zero(4'd9);
    store(4'd3);
    zero(4'd9);
    wait_cycles(300);
    if (max_outstanding != CMP_ENTRIES || outstanding != CMP_ENTRIES)
      fail($sformatf("completion entries: %0d outstanding, %0d at most", outstanding, max_outstanding));
    $display("completion entries filled: %0d", max_outstanding);
    wait_cycles(200);
    if (issue_queue.size() + (presenting != null) != 8 - max_outstanding)
      fail("an operation was taken while every completion entry was reserved");
    cmp_hold = 1'b0;
    wait_idle();

    // back-to-back LOADs with the next rows offered early and op_valid held
    load_early = 1'b1;
    load(4'd1, 0, 1'b1);
    load(4'd2);
    load(4'd8, 0, 1'b1);
    load(4'd3);
    load(4'd9);
    load(4'd4, 0, 1'b1);
    for (int tile = 1; tile < 10; tile++)
      store(4'(tile));
    dot(4'd8, 3'd1, 3'd2, 1'b1, 1'b1);
    load(4'd1);
    dot(4'd8, 3'd1, 3'd2, 1'b1, 1'b1);
    store(4'd8);
    wait_idle();
    load_early = 1'b0;

    // random st_ready, every row exactly once
    for (int round = 0; round < 3; round++) begin
      st_ready_pct = 30 + 25 * round;
      cmp_ready_pct = 50;
      for (int tile = 0; tile < TILES; tile++)
        store(4'(tile));
      dot(4'd9, 3'd4, 3'd5, 1'b0, 1'b0);
      store(4'd9);
      load(4'(round));
      store(4'(round));
      wait_idle();
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    steady_knobs();

    for (int round = 0; round < 5; round++) begin
      random_knobs();
      load_early = round % 2 == 1;
      load_all(1'b1);
      for (int count = 0; count < 8; count++)
        random_op();
      wait_cycles(40 + random_below(1500));
      core_reset(4 + random_below(30));
      wait_idle();
      issue_queue.delete();
      steady_knobs();
      load_all();
      dot(4'd8, 3'd0, 3'd1, 1'b1, 1'b1);
      for (int tile = 0; tile < TILES; tile++)
        store(4'(tile));
      wait_idle();
    end

    // a long reset with the register port in use
    push_op(new_op(OP_DOT, 4'd2, 3'd0, 3'd0, 1'b0, 1'b0));
    push_op(new_op(OP_STORE, 4'd12));
    wait_idle();
    wait_cycles(SHADOW_WAIT_CYCLES);
    read_expect(ADDR_ERR_OP, model.err_op);
    dot(4'd8, 3'd0, 3'd1, 1'b1, 1'b1);
    wait_cycles(100);
    fork
      core_reset(SHADOW_WAIT_CYCLES + 200);
      begin
        wait_cycles(SHADOW_WAIT_CYCLES + 20);
        read_expect(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET);
        read_expect(ADDR_ERR_OP, 0);
        read_expect(ADDR_INFO, INFO_VALUE);
      end
    join
    load(4'd0);
    store(4'd0);
    wait_idle();
    wait_cycles(SHADOW_WAIT_CYCLES);
    read_expect(ADDR_ERR_OP, 0);
    read_expect(ADDR_STATUS, STATUS_ENABLE);
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    steady_knobs();
    load_all();
    wait_idle();

    // configuration reset under core traffic and register reads
    for (int round = 0; round < 3; round++) begin
      random_knobs();
      for (int count = 0; count < 10; count++)
        random_op();
      push_op(new_op(OP_ZERO, 4'd14));
      fork
        begin
          for (int i = 0; i < 6; i++) begin
            reg_read(ADDR_STATUS, data);
            reg_read(ADDR_ERR_OP, data);
            reg_read(ADDR_MODE, data);
          end
        end
        begin
          wait_cycles(100 + random_below(400));
          cfg_reset(3 + random_below(4));
        end
      join
      wait_idle();
      read_expect(ADDR_INFO, INFO_VALUE);
    end

    // MODE.enable cleared, then restored by the configuration reset
    steady_knobs();
    reg_write_word(ADDR_MODE, 32'h0000_0000);
    read_expect(ADDR_MODE, 32'h0);
    dot(4'd8, 3'd0, 3'd1, 1'b1, 1'b1);
    store(4'd8);
    wait_cycles(600);
    if (outstanding != 0 || issue_queue.size() + (presenting != null) != 2)
      fail("operations taken while MODE.enable was 0");
    reg_queue.push_back(make_request(1'b0, ADDR_MODE, '0));
    cfg_reset(5);
    read_expect(ADDR_MODE, 32'h1);
    wait_idle();

    // running DOTs are not disturbed
    dot(4'd9, 3'd2, 3'd3, 1'b0, 1'b0);
    dot(4'd9, 3'd4, 3'd5, 1'b1, 1'b0);
    store(4'd9);
    wait_cycles(50);
    cfg_reset(4);
    wait_idle();
    wait_cycles(SHADOW_WAIT_CYCLES);
    read_expect(ADDR_ERR_OP, model.err_op);
    read_expect(ADDR_STATUS, STATUS_ENABLE);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    steady_knobs();
    wait_cycles(SHADOW_WAIT_CYCLES);

    // reset values and the map
    read_expect(ADDR_MODE, 32'h1);
    read_expect(ADDR_STATUS, STATUS_ENABLE);
    read_expect(ADDR_ERR_OP, 0);
    read_expect(ADDR_ERR_TAG, 0);
    read_expect(ADDR_ERR_REPEAT, 0);
    read_expect(ADDR_INFO, INFO_VALUE);
    for (int addr = 8'h18; addr < 256; addr += 4) begin
      if (addr > 8'h40 && addr < 8'hF0 && addr % 32 != 0)
        continue;
      read_expect(8'(addr), 0);
    end

    // writes to read-only and unmapped addresses are ignored
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_ERR_OP, 32'h1234);
    reg_write_word(ADDR_ERR_TAG, 32'hFFFF);
    reg_write_word(ADDR_ERR_REPEAT, 32'h5);
    reg_write_word(ADDR_INFO, 32'h0);
    reg_write_word(8'h20, 32'hFFFF_FFFF);
    reg_write_word(8'hFC, 32'hFFFF_FFFF);
    read_expect(ADDR_INFO, INFO_VALUE);
    read_expect(8'h20, 0);
    read_expect(8'hFC, 0);

    // addresses off the word boundary are unmapped
    reg_write_word(8'h01, 32'h0);
    reg_write_word(8'h02, 32'h0);
    read_expect(8'h01, 0);
    read_expect(8'h05, 0);
    read_expect(8'h16, 0);
    read_expect(8'h0B, 0);
    read_expect(ADDR_ERR_OP, 0);
    read_expect(ADDR_ERR_TAG, 0);
    read_expect(ADDR_ERR_REPEAT, 0);
    read_expect(ADDR_MODE, 32'h1);

    // MODE holds only its enable bit
    reg_write_word(ADDR_MODE, 32'hFFFF_FFFE);
    read_expect(ADDR_MODE, 32'h0);
    reg_write_word(ADDR_MODE, 32'hFFFF_FFFF);
    read_expect(ADDR_MODE, 32'h1);

    // no operation is taken while disabled
    reg_write_word(ADDR_MODE, 32'h0);
    load(4'd0);
    load(4'd1);
    wait_cycles(SHADOW_WAIT_CYCLES);
    if (outstanding != 0)
      fail("operation taken while MODE.enable was 0");
    read_expect(ADDR_STATUS, 32'h0);
    reg_write_word(ADDR_MODE, 32'h1);
    zero(4'd8);
    wait_idle();

    // disabled in the middle of a DOT: it finishes, the next one waits
    dot(4'd8, 3'd0, 3'd1, 1'b1, 1'b1);
    store(4'd8);
    while (current_op == null || current_op.code != OP_DOT)
      @(posedge clk);
    wait_cycles(20);
    reg_write_word(ADDR_MODE, 32'h0);
    wait_cycles(500);
    if (outstanding != 0 || presenting == null)
      fail("STORE taken after the DOT while MODE.enable was 0");
    reg_write_word(ADDR_MODE, 32'h1);
    wait_idle();

    // busy and entries in use while completions are held back
    cmp_hold = 1'b1;
    zero(4'd8);
    zero(4'd9);
    push_op(new_op(OP_ZERO, 4'd11));
    wait_cycles(SHADOW_WAIT_CYCLES);
    read_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ENABLE | 32'h30);
    read_expect(ADDR_ERR_OP, 1);
    cmp_hold = 1'b0;
    wait_idle();

    // back-to-back requests while DOTs run
    dot(4'd9, 3'd2, 3'd3, 1'b0, 1'b0);
    dot(4'd9, 3'd4, 3'd5, 1'b1, 1'b0);
    for (int i = 0; i < 20; i++) begin
      reg_request request;
      request = make_request(i % 5 == 4, 8'(4 * (i % 7)), (i % 5 == 4) ? 32'h1 : 32'h0);
      reg_queue.push_back(request);
    end
    while (reg_queue.size() > 0 || reg_active != null)
      @(posedge cfg_clk);
    store(4'd9);
    wait_idle();
    wait_cycles(SHADOW_WAIT_CYCLES);
    read_expect(ADDR_STATUS, STATUS_ENABLE);
  endtask

  task automatic test_workload();
    steady_knobs();
    for (int tile = 0; tile < 8; tile++)
      load(4'(tile));
    zero(4'd8);
    zero(4'd9);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++)
        dot(4'd8, 3'(2 * i), 3'(2 * i + 1), 1'b1, 1'b1);
      for (int i = 0; i < 4; i++)
        dot(4'd9, 3'(i), 3'(7 - i), round[0], 1'b1);
      store(4'd8);
      store(4'd9);
      for (int tile = 0; tile < 4; tile++)
        load(4'(4 * round[0] + tile), 1);
    end
    wait_idle();
    if (dot_pairs == 0)
      fail("no back-to-back DOT pair measured");
    $display("FIGURE tdp_cycles %0d", dot_spacing_max);
  endtask

  // RUN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if ($value$plusargs("seed=%d", seed))
      rng.state = rng.state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < 4; i++)
      void'(random32());

    while (!rst_n || !cfg_rst_n || core_closed || cfg_closed)
      @(posedge clk);
    wait_cycles(4);

    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "errors": test_errors();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "registers": test_registers();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_cycles(20);
    if (inflight.size() != 0 || reg_active != null)
      fail("work left at the end of the test");
    if (rows_checked == 0 || completions_checked == 0)
      fail("nothing was checked");
    $display("checked: %0d store rows, %0d completions, %0d register accesses, %0d back-to-back pairs, %0d store latencies, %0d core and %0d configuration reset windows",
             rows_checked, completions_checked, reads_checked, bubble_pairs, latency_checks,
             reset_windows, cfg_reset_windows);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200_000.0);
    fail("watchdog: run time limit");
  end

endmodule
