module tmu_tb;

  import tmu_model_pkg::*;

  localparam int CMP_ENTRIES = 5;              // four queue entries and the output flops
  localparam int DOT_CYCLES = 272;
  localparam int MODE_SETTLE_CYCLES = 40;      // MODE write to the core's view, through the synchronizer
  localparam int PROGRESS_LIMIT = 20000;
  localparam int REG_ACK_LIMIT = 32;
  localparam realtime SHADOW_AGE_NS = 3000.0;  // oldest register shadow a read may return
  localparam int SHADOW_WAIT_CYCLES = 3400;    // just over SHADOW_AGE_NS at 0.909 ns
  localparam int SETTLE_CYCLES = 60;           // over the 44 ns in which a read catches up with the core
  localparam realtime CLEAR_ACT_NS = 24.0;     // acknowledge to the clear in the core
  localparam realtime CLEAR_RESET_NS = 25.0;   // reopened core ports to a clear held over a core reset
  localparam realtime CLEAR_OLD_NS = 23.0;     // a read starting sooner after the acknowledge sees the old count
  localparam realtime CLEAR_SEEN_NS = 66.0;    // a read starting this long after it sees the clear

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
    realtime start_at;                         // reg_req raised
    realtime ack_at;                           // edge that raised reg_ack

    function new(bit write_in, logic [7:0] addr_in, logic [31:0] wdata_in);
      write = write_in;
      addr = addr_in;
      wdata = wdata_in;
      rdata = '0;
      done = 1'b0;
      aborted = 1'b0;
      start_at = 0.0;
      ack_at = 0.0;
    endfunction
  endclass

  // A count after a clear is known only within a range, so a sample holds the lowest value too.
  typedef struct {
    realtime at;
    logic [31:0] value;
    logic [31:0] floor;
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

  // st_ready high at every st_period-th edge after st_pattern_op registers, offset by st_phase,
  // and low from st_quiet_from to st_quiet_to edges after it
  op_record st_pattern_op = null;
  int st_period = 2;
  int st_phase = 0;
  int st_quiet_from = 0;
  int st_quiet_to = -1;
  bit passing_checks = 1'b0;
  bit reg_manual = 1'b0;                         // a test drives the register pins itself
  bit rdata_watch = 1'b0;
  logic [31:0] rdata_last = '0;

  // refused store rows still waiting, in the order they reached the pins
  typedef struct {
    logic [3:0] tile;
    logic [3:0] row;
    row_t data;
    int passed;
  } refused_row_t;
  refused_row_t refused_rows [$];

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

  // store latency watch: the edge at which st_valid rises with row 0 of latency_op, and the last
  // edge before it with st_ready low
  op_record latency_op = null;
  int latency_rise = -1;
  int latency_low = -100;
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

  // count clears, indexed ERR_OP, ERR_TAG, ERR_REPEAT
  localparam logic [7:0] COUNT_ADDRESS [3] = '{ADDR_ERR_OP, ADDR_ERR_TAG, ADDR_ERR_REPEAT};
  localparam string COUNT_NAME [3] = '{"ERR_OP", "ERR_TAG", "ERR_REPEAT"};
  logic [31:0] count_last [3] = '{0, 0, 0};      // model count at the last core step
  logic [31:0] count_floor [3] = '{0, 0, 0};
  logic [31:0] count_ceiling [3] = '{0, 0, 0};
  realtime clear_deadline [3] = '{0.0, 0.0, 0.0};
  bit clear_open [3] = '{1'b0, 1'b0, 1'b0};
  bit clear_maybe [3] = '{1'b0, 1'b0, 1'b0};     // a configuration reset may have dropped the clear
  bit clear_held [3] = '{1'b0, 1'b0, 1'b0};      // written while the core was in reset
  bit reset_errors = 1'b0;                       // errors of every kind right after a core reset
  realtime latest_old_ns = 0.0;
  realtime slowest_clear_ns = 0.0;
  int latency_trials = 0;
  bit event_logging [3] = '{1'b0, 1'b0, 1'b0};  // log the edge of each event of a count
  // A fixed array with a count: Verilator 5.046 kept only the last push to a queue held in an array here.
  localparam int EVENT_LOG_SIZE = 1024;
  int event_edges [3][EVENT_LOG_SIZE];           // edges at which the model counted, one entry an event
  int event_count [3] = '{0, 0, 0};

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
  function automatic void history_note(ref sample_t history [$], input logic [31:0] value,
                                       input logic [31:0] floor);
    sample_t entry;
    if (history.size() > 0 && history[history.size()-1].value == value && history[history.size()-1].floor == floor)
      return;
    entry.at = $realtime;
    entry.value = value;
    entry.floor = floor;
    history.push_back(entry);
    while (history.size() > 2 && history[1].at < $realtime - 2.0 * SHADOW_AGE_NS)
      void'(history.pop_front());
  endfunction

  function automatic void history_force(ref sample_t history [$], input logic [31:0] value);
    sample_t entry;
    entry.at = $realtime;
    entry.value = value;
    entry.floor = value;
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
      if ((value & mask) >= (history[i].floor & mask) && (value & mask) <= (history[i].value & mask))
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

  function automatic logic [31:0] saturate(logic [31:0] count);
    return (count > COUNT_LIMIT) ? COUNT_LIMIT : count;
  endfunction

  function automatic int count_index(logic [7:0] addr);
    for (int index = 0; index < 3; index++)
      if (addr == COUNT_ADDRESS[index])
        return index;
    return -1;
  endfunction

  // COUNT RANGES
  // The model clears a count when the write is presented, before the core can. The core clears it
  // within CLEAR_ACT_NS of the acknowledge, so until then the count may still run on, and from then
  // on it holds at least the events since that bound. A clear held over a core reset gets the same
  // bound from the end of the reset.
  function automatic void clear_presented(int index, logic [31:0] wdata);
    model.register_write(COUNT_ADDRESS[index], wdata);
    count_last[index] = 0;
    count_floor[index] = 0;
    clear_open[index] = 1'b1;
    clear_maybe[index] = 1'b0;
    clear_held[index] = core_reset_model;
    clear_deadline[index] = $realtime + cfg_period_ns / 2.0 + CLEAR_ACT_NS;
  endfunction

  function automatic void track_count(int index);
    logic [31:0] value;
    logic [31:0] step;
    value = model.register_read(COUNT_ADDRESS[index]);
    step = value - count_last[index];
    count_last[index] = value;
    if (event_logging[index] && step <= 2)
      for (int i = 0; i < int'(step); i++) begin
        if (event_count[index] == EVENT_LOG_SIZE)
          fail($sformatf("more than %0d events of %s logged", EVENT_LOG_SIZE, COUNT_NAME[index]));
        else begin
          event_edges[index][event_count[index]] = edge_count;
          event_count[index]++;
        end
      end
    count_ceiling[index] = saturate(count_ceiling[index] + step);
    if (clear_open[index]) begin
      if (core_reset_model && clear_deadline[index] < $realtime + period_ns / 2.0 + CLEAR_RESET_NS)
        clear_deadline[index] = $realtime + period_ns / 2.0 + CLEAR_RESET_NS;
      if ($realtime >= clear_deadline[index])
        clear_open[index] = 1'b0;
    end else
      count_floor[index] = saturate(count_floor[index] + step);
    if (!clear_open[index] && !clear_maybe[index])
      count_ceiling[index] = value;
  endfunction

  function automatic void note_core_state();
    history_note(status_history, status_model(), status_model());
    for (int index = 0; index < 3; index++)
      track_count(index);
    history_note(err_op_history, count_ceiling[0], count_floor[0]);
    history_note(err_tag_history, count_ceiling[1], count_floor[1]);
    history_note(err_repeat_history, count_ceiling[2], count_floor[2]);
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
    refused_rows.delete();
    outstanding = 0;
    while (load_queue.size() > 0 && load_queue[0].registered)
      void'(load_queue.pop_front());
    ld_offering = 1'b0;
    current_op = null;
    model.reset_core();
    for (int index = 0; index < 3; index++) begin
      count_last[index] = 0;
      count_floor[index] = 0;
      count_ceiling[index] = 0;
      if (!clear_open[index])
        clear_maybe[index] = 1'b0;
    end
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

  // ROWS PASSING A REFUSED ROW
  // Rows reach the pins first in the order they were read, so a row that transfers passes every waiting
  // row that reached the pins before it. At most one may pass a refused row.
  function automatic void check_passing(bit transfer, bit refused);
    int match;
    int passed_end;
    match = -1;
    foreach (refused_rows[i])
      if (match < 0 && refused_rows[i].tile == st_tile && refused_rows[i].row == st_row
          && refused_rows[i].data == st_data)
        match = i;
    if (transfer) begin
      passed_end = (match < 0) ? refused_rows.size() : match;
      for (int i = 0; i < passed_end; i++) begin
        refused_rows[i].passed++;
        if (refused_rows[i].passed > 1)
          fail($sformatf("%0d later rows transferred ahead of refused row %0d of tile %0d",
                         refused_rows[i].passed, refused_rows[i].row, refused_rows[i].tile));
      end
      if (match >= 0)
        refused_rows.delete(match);
    end else if (refused && match < 0) begin
      refused_row_t entry;
      entry.tile = st_tile;
      entry.row = st_row;
      entry.data = st_data;
      entry.passed = 0;
      refused_rows.push_back(entry);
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

    if (latency_op != null && latency_op.registered && latency_rise < 0
        && st_valid && st_tile == latency_op.tile && st_row == 4'd0) begin
      latency_rise = edge_count;
      latency_low = last_st_ready_low + 1;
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
    if (st_pattern_op != null) begin
      int offset;
      offset = st_pattern_op.registered ? next_edge - st_pattern_op.reg_edge : -1;
      st_ready = offset > 0 && !(offset >= st_quiet_from && offset <= st_quiet_to)
                 && (offset - st_phase) % st_period == 0;
    end else if (st_pulse)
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
    if (passing_checks && core_started)
      check_passing(store_transfer, st_valid && !st_ready);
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
    // A clear that the core has not taken is dropped. One written during a core reset that is still
    // on is surely dropped, and the count is exact again. Otherwise the clear may have been taken.
    for (int index = 0; index < 3; index++)
      if (clear_open[index] && clear_held[index] && !rst_n)
        clear_open[index] = 1'b0;
      else if (clear_open[index])
        clear_maybe[index] = 1'b1;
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
      // A count clear reached the model when it was presented.
      if (count_index(request.addr) < 0)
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
          fail($sformatf("ERR_OP read %0d, model %0d to %0d", data, count_floor[0], count_ceiling[0]));
      end
      ADDR_ERR_TAG: begin
        if (data[31:16] != 0 || !history_allows(err_tag_history, data, 32'hFFFF))
          fail($sformatf("ERR_TAG read %0d, model %0d to %0d", data, count_floor[1], count_ceiling[1]));
      end
      ADDR_ERR_REPEAT: begin
        if (data[31:16] != 0 || !history_allows(err_repeat_history, data, 32'hFFFF))
          fail($sformatf("ERR_REPEAT read %0d, model %0d to %0d", data, count_floor[2], count_ceiling[2]));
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

    // reg_rdata changes only with an acknowledge, or to 0 in a configuration reset
    if (rdata_watch && cfg_started && reg_rdata !== rdata_last && !reg_ack
        && !(reg_rdata === '0 && (cfg_low_edges > 0 || cfg_closed)))
      fail($sformatf("reg_rdata changed from %0h to %0h without reg_ack", rdata_last, reg_rdata));
    rdata_last = reg_rdata;
    if (reg_manual) begin
      reg_ack_last = reg_ack;
      return;
    end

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
        reg_active.ack_at = $realtime - cfg_period_ns / 2.0;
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
        reg_active.start_at = $realtime;
        if (reg_active.write && count_index(reg_active.addr) >= 0)
          clear_presented(count_index(reg_active.addr), reg_active.wdata);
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
    if (reset_errors) begin
      count_events(0, 3);
      count_events(1, 2);
      count_events(2, 2);
    end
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

  // COUNT CLEAR HELPERS
  // Events on one count: illegal operations, or a LOAD of 16 rows with that many wrong tags or repeats.
  function automatic void count_events(int index, int number);
    logic [3:0] tags [ROWS];
    logic [3:0] row_numbers [ROWS];
    if (index == 0) begin
      for (int i = 0; i < number; i++)
        push_op(new_op(OP_STORE, 4'(10 + random_below(6))));
      return;
    end
    for (int i = 0; i < ROWS; i++) begin
      tags[i] = (index == 1 && i < number) ? 4'd3 : 4'd2;
      row_numbers[i] = (index == 2 && i <= number) ? 4'd0 : 4'(i);
    end
    load_tagged(4'd2, tags, row_numbers);
  endfunction

  task automatic settle();
    wait_idle();
    wait_cycles(SETTLE_CYCLES);
  endtask

  function automatic logic [31:0] count_model(int index);
    return model.register_read(COUNT_ADDRESS[index]);
  endfunction

  task automatic clear_write(int index, output realtime ack_at);
    reg_request request;
    request = make_request(1'b1, COUNT_ADDRESS[index], random32());
    reg_queue.push_back(request);
    while (!request.done)
      @(posedge cfg_clk);
    ack_at = request.ack_at;
  endtask

  // After traffic the count must lie between the events since the latest and the earliest
  // moment at which the clear may have acted.
  task automatic read_range(int index, output logic [31:0] data);
    reg_read(COUNT_ADDRESS[index], data);
    if (data < count_floor[index] || data > count_ceiling[index])
      fail($sformatf("%s read %0d after a clear, expected %0d to %0d", COUNT_NAME[index], data,
                     count_floor[index], count_ceiling[index]));
  endtask

  task automatic read_exact(logic [31:0] old [3]);
    for (int index = 0; index < 3; index++)
      read_expect(COUNT_ADDRESS[index], old[index]);
  endtask

  // Reads the cleared counts back to back from the cycle after the acknowledge, with no events.
  // A read that starts within CLEAR_OLD_NS of its count's first acknowledge sees the old count,
  // one from CLEAR_SEEN_NS on sees 0, and none goes back to the old count once 0 was read.
  task automatic watch_clears(bit [2:0] cleared, logic [31:0] old [3], realtime ack_at [3]);
    bit seen [3];
    bit late [3];
    bit waiting;
    int index;
    reg_request request;
    realtime age;
    seen = '{1'b0, 1'b0, 1'b0};
    late = '{1'b0, 1'b0, 1'b0};
    index = 0;
    waiting = 1'b1;
    while (waiting) begin
      while (!cleared[index])
        index = (index + 1) % 3;
      request = make_request(1'b0, COUNT_ADDRESS[index], '0);
      reg_queue.push_back(request);
      while (!request.done)
        @(posedge cfg_clk);
      age = request.start_at - ack_at[index];
      if (request.rdata == 0) begin
        if (age < CLEAR_OLD_NS)
          fail($sformatf("%s cleared already in a read %0.1f ns after the acknowledge", COUNT_NAME[index], age));
        if (!seen[index] && $countones(cleared) == 1 && age > slowest_clear_ns)
          slowest_clear_ns = age;
        seen[index] = 1'b1;
      end else if (request.rdata == old[index] && !seen[index] && age < CLEAR_SEEN_NS) begin
        if (age > latest_old_ns)
          latest_old_ns = age;
      end else if (request.rdata == old[index] && !seen[index])
        fail($sformatf("%s still read the old count %0h in a read %0.1f ns after the clear's acknowledge",
                       COUNT_NAME[index], old[index], age));
      else
        fail($sformatf("%s read %0h in a read %0.1f ns after the clear's acknowledge, old count %0h%s",
                       COUNT_NAME[index], request.rdata, age, old[index], seen[index] ? ", 0 read before" : ""));
      if (age >= CLEAR_SEEN_NS)
        late[index] = 1'b1;
      waiting = 1'b0;
      for (int other = 0; other < 3; other++)
        if (cleared[other] && !late[other])
          waiting = 1'b1;
      index = (index + 1) % 3;
    end
    for (int other = 0; other < 3; other++)
      if (!cleared[other])
        read_expect(COUNT_ADDRESS[other], old[other]);
  endtask

  // EVERY EVENT ACCOUNTED FOR ACROSS A CLEAR
  // The hold register's copy at the capture that takes a clear holds the events up to the cycle before
  // that capture. The count takes the event of the capture's own cycle, and the clear in the next cycle
  // removes it and keeps that next cycle's event. So the last count that reads show before the clear and
  // the count after it miss exactly one event (see Count clears in the specification). The bench logs
  // the edge of each event as the model counts it, which is a fixed number of cycles ahead of the core,
  // and reads the count back to back from the acknowledge until the count falls. A read takes two
  // cfg_clk cycles and a round of the copy loop at least two of each clock, so the reads see every
  // copy, the last old one too; a copy missed would fail the trial, not pass it. If the old count ends
  // at event j, the capture came after event j-1 and no later than event j. When events j-1, j and j+1
  // came in consecutive cycles, the capture was at event j, and the count after the clear must be the
  // events from j+1 on: a clear that dropped the event of its own cycle, or acted a cycle late, would
  // leave one fewer. Otherwise the count may also hold event j, and the trial is not conclusive.
  int accounting_trials = 0;
  int accounting_conclusive [3] = '{0, 0, 0};

  task automatic clear_accounting(int index, int loads, int lead);
    logic [31:0] first;
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] remaining;
    realtime ack_at;
    bit fell;
    int total;
    int counted;
    make_exact();
    first = count_model(index);
    event_count[index] = 0;
    event_logging[index] = 1'b1;
    if (index == 0)
      count_events(0, 16 * loads);
    else
      for (int i = 0; i < loads; i++)
        count_events(index, index == 1 ? ROWS : ROWS - 1);
    wait_cycles(lead);
    clear_write(index, ack_at);
    previous = first;
    fell = 1'b0;
    while (!fell) begin
      reg_read(COUNT_ADDRESS[index], data);
      if (data < previous)
        fell = 1'b1;
      else
        previous = data;
      if (!fell && $realtime - ack_at > 2.0 * CLEAR_SEEN_NS) begin
        fail($sformatf("%s never fell after its clear (last read %0d)", COUNT_NAME[index], data));
        return;
      end
    end
    wait_idle();
    settle();
    event_logging[index] = 1'b0;
    reg_read(COUNT_ADDRESS[index], remaining);
    total = event_count[index];
    counted = previous - first;
    accounting_trials++;
    if (counted < 1 || counted >= total - 1) begin
      fail($sformatf("%s clear accounting: the old count %0d holds %0d of %0d events, so the clear did not fall among them",
                     COUNT_NAME[index], previous, counted, total));
      return;
    end
    if (event_edges[index][counted] - event_edges[index][counted - 1] == 1 &&
        event_edges[index][counted + 1] - event_edges[index][counted] == 1) begin
      accounting_conclusive[index]++;
      if (remaining != total - counted - 1)
        fail($sformatf("%s read %0d after its clear, expected %0d: %0d events, %0d of them in the last old count, one at the capture",
                       COUNT_NAME[index], remaining, total - counted - 1, total, counted));
    end else if (remaining != total - counted - 1 && remaining != total - counted)
      fail($sformatf("%s read %0d after its clear, expected %0d or %0d: %0d events, %0d of them in the last old count",
                     COUNT_NAME[index], remaining, total - counted - 1, total - counted, total, counted));
  endtask

  // A quiet clear makes a count that traffic left within a range exact again.
  task automatic make_exact();
    realtime ack_at;
    wait_idle();
    for (int index = 0; index < 3; index++)
      if (clear_open[index] || clear_maybe[index] || count_floor[index] != count_ceiling[index])
        clear_write(index, ack_at);
    settle();
  endtask

  // Gives each count some events and waits until reads show them exactly.
  task automatic fill_counts(output logic [31:0] old [3]);
    make_exact();
    count_events(0, 1 + random_below(6));
    count_events(1, 1 + random_below(8));
    count_events(2, 1 + random_below(8));
    settle();
    for (int index = 0; index < 3; index++) begin
      old[index] = count_model(index);
      if (old[index] == 0 || clear_open[index] || clear_maybe[index] || count_floor[index] != old[index])
        fail($sformatf("%s not settled before a clear test", COUNT_NAME[index]));
    end
    read_exact(old);
  endtask

  task automatic test_errors();
    logic [3:0] tags [ROWS];
    logic [3:0] row_numbers [ROWS];
    logic [31:0] data;
    logic [31:0] old [3];
    realtime ack_at [3];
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

    // clears at saturation: ERR_TAG alone, then ERR_OP with an illegal operation in every cycle
    old = '{COUNT_LIMIT, COUNT_LIMIT, model.err_repeat};
    clear_write(1, ack_at[1]);
    watch_clears(3'b010, old, ack_at);
    read_expect(ADDR_ERR_OP, COUNT_LIMIT);
    count_events(0, 150);
    wait_cycles(30);
    clear_write(0, ack_at[0]);
    settle();
    read_range(0, data);
    make_exact();
    read_expect(ADDR_ERR_OP, 0);
    read_expect(ADDR_ERR_TAG, 0);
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

    // writes to STATUS, INFO and unmapped addresses are ignored, and clears leave zero counts at zero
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

    test_clears();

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

  task automatic test_clears();
    localparam logic [7:0] NEAR [20] = '{8'h00, 8'h04, 8'h09, 8'h0A, 8'h0D, 8'h0E, 8'h11, 8'h12, 8'h14, 8'h18,
                                         8'h1C, 8'h28, 8'h2C, 8'h30, 8'h48, 8'h4C, 8'h50, 8'h88, 8'h8C, 8'h90};
    logic [31:0] old [3];
    logic [31:0] data;
    realtime ack_at [3];
    int index;
    int acted;
    int dropped;
    steady_knobs();
    load_all();
    wait_idle();

    // a read right after the acknowledge, and the latency at every phase of the copy loop
    for (int trial = 0; trial < 45; trial++) begin
      index = trial % 3;
      fill_counts(old);
      repeat (random_below(7))
        @(posedge cfg_clk);
      wait_cycles(random_below(6));
      clear_write(index, ack_at[index]);
      watch_clears(3'b001 << index, old, ack_at);
      latency_trials++;
    end
    $display("count clears: %0d trials, old count read up to %0.1f ns and cleared count first read up to %0.1f ns after the acknowledge (bounds %0.0f and %0.0f ns)",
             latency_trials, latest_old_ns, slowest_clear_ns, CLEAR_OLD_NS, CLEAR_SEEN_NS);

    // each count cleared alone while the other two count
    for (index = 0; index < 3; index++) begin
      fill_counts(old);
      for (int i = 0; i < 6; i++)
        for (int other = 0; other < 3; other++)
          if (other != index)
            count_events(other, 1 + random_below(6));
      wait_cycles(30 + random_below(30));
      clear_write(index, ack_at[index]);
      for (int other = 0; other < 3; other++)
        if (other != index)
          reg_read(COUNT_ADDRESS[other], data);
      settle();
      for (int other = 0; other < 3; other++)
        read_expect(COUNT_ADDRESS[other], other == index ? 0 : count_model(other));
    end

    // a clear that meets an illegal operation in its own cycle, with one in every cycle
    make_exact();
    count_events(0, 200);
    wait_cycles(40);
    clear_write(0, ack_at[0]);
    settle();
    read_range(0, data);

    // the same for each count, with every event accounted for: the old count read last before the clear
    // and the count after it miss exactly the event of the capture's cycle
    for (int trial = 0; trial < 18; trial++)
      clear_accounting(trial % 3, 10, 40 + 7 * (trial / 3));
    $display("count clear accounting: %0d trials, conclusive for ERR_OP %0d, ERR_TAG %0d, ERR_REPEAT %0d",
             accounting_trials, accounting_conclusive[0], accounting_conclusive[1], accounting_conclusive[2]);
    for (int other = 0; other < 3; other++)
      if (accounting_conclusive[other] == 0)
        fail($sformatf("no conclusive clear accounting trial for %s", COUNT_NAME[other]));

    // a clear while all three count, at every phase of the copy loop
    for (int trial = 0; trial < 9; trial++) begin
      index = trial % 3;
      make_exact();
      for (int i = 0; i < 5; i++) begin
        count_events(0, 2);
        count_events(1, 1 + random_below(5));
        count_events(2, 1 + random_below(5));
      end
      wait_cycles(10 + 9 * trial);
      clear_write(index, ack_at[index]);
      for (int other = 0; other < 3; other++)
        reg_read(COUNT_ADDRESS[other], data);
      settle();
      for (int other = 0; other < 3; other++)
        if (other == index)
          read_range(other, data);
        else
          read_expect(COUNT_ADDRESS[other], count_model(other));
    end

    // back-to-back clears: one count twice or three times, two counts, all three
    for (int pattern = 0; pattern < 6; pattern++) begin
      int order [$];
      reg_request requests [$];
      bit [2:0] cleared;
      case (pattern)
        0: order = '{0, 0};
        1: order = '{1, 1, 1};
        2: order = '{0, 1};
        3: order = '{2, 0};
        4: order = '{0, 1, 2};
        default: order = '{2, 2, 1};
      endcase
      fill_counts(old);
      repeat (random_below(7))
        @(posedge cfg_clk);
      foreach (order[i]) begin
        requests.push_back(make_request(1'b1, COUNT_ADDRESS[order[i]], i[0] ? 32'hFFFF_FFFF : 32'h0));
        reg_queue.push_back(requests[i]);
      end
      while (!requests[requests.size()-1].done)
        @(posedge cfg_clk);
      cleared = '0;
      foreach (order[i])
        if (!cleared[order[i]]) begin
          cleared[order[i]] = 1'b1;
          ack_at[order[i]] = requests[i].ack_at;
        end
      watch_clears(cleared, old, ack_at);
    end

    // ERR_OP cleared twice back to back and once more soon after, while it counts in every cycle
    make_exact();
    count_events(0, 200);
    wait_cycles(20);
    reg_write_word(ADDR_ERR_OP, 32'h0);
    reg_write_word(ADDR_ERR_OP, 32'h0);
    wait_cycles(12);
    reg_write_word(ADDR_ERR_OP, 32'h0);
    settle();
    read_range(0, data);

    // writes next to the counts, and reads of them, clear nothing
    fill_counts(old);
    foreach (NEAR[i])
      reg_write_word(NEAR[i], 32'hFFFF_FFFF);
    settle();
    read_exact(old);
    read_exact(old);
    read_expect(ADDR_MODE, 32'h1);

    // a clear written during a core reset, with errors of every kind from the first cycle after it
    reset_errors = 1'b1;
    fill_counts(old);
    fork
      core_reset(300);
      begin
        while (!core_closed)
          @(posedge clk);
        wait_cycles(100);
        clear_write(1, ack_at[1]);
        read_expect(ADDR_ERR_TAG, 0);
        read_expect(ADDR_ERR_OP, 0);
      end
    join
    settle();
    read_range(1, data);
    read_expect(ADDR_ERR_OP, count_model(0));
    read_expect(ADDR_ERR_REPEAT, count_model(2));

    // clears written in the first cycles after a short core reset
    for (int trial = 0; trial < 9; trial++) begin
      index = trial % 3;
      fill_counts(old);
      fork
        core_reset(5 + trial % 3);
        begin
          while (!core_closed)
            @(posedge clk);
          while (core_closed)
            @(posedge clk);
          wait_cycles(trial);
          clear_write(index, ack_at[index]);
        end
      join
      settle();
      for (int other = 0; other < 3; other++)
        if (other == index)
          read_range(other, data);
        else
          read_expect(COUNT_ADDRESS[other], count_model(other));
    end

    // clears still in flight when a core reset starts
    for (int trial = 0; trial < 9; trial++) begin
      index = trial % 3;
      fill_counts(old);
      clear_write(index, ack_at[index]);
      wait_cycles(3 * trial);
      core_reset(5 + trial % 3);
      settle();
      for (int other = 0; other < 3; other++)
        if (other == index)
          read_range(other, data);
        else
          read_expect(COUNT_ADDRESS[other], count_model(other));
    end
    reset_errors = 1'b0;

    // configuration resets against a clear in flight: the count is either kept or cleared
    acted = 0;
    dropped = 0;
    for (int trial = 0; trial < 24; trial++) begin
      index = trial % 3;
      fill_counts(old);
      wait_cycles(random_below(6));
      clear_write(index, ack_at[index]);
      repeat (trial % 8)
        @(posedge cfg_clk);
      cfg_reset(4);
      settle();
      reg_read(COUNT_ADDRESS[index], data);
      if (data == old[index])
        dropped++;
      else if (data == 0)
        acted++;
      else
        fail($sformatf("%s read %0h after a configuration reset met its clear, expected %0h or 0",
                       COUNT_NAME[index], data, old[index]));
      for (int other = 0; other < 3; other++)
        if (other != index)
          read_expect(COUNT_ADDRESS[other], old[other]);
    end
    $display("configuration reset against a clear in flight: %0d clears acted, %0d dropped", acted, dropped);

    // the same while ERR_OP counts in every cycle, mostly with the reset right after the acknowledge
    for (int trial = 0; trial < 22; trial++) begin
      make_exact();
      count_events(0, 150);
      wait_cycles(20 + random_below(6));
      repeat (trial % 6)
        @(posedge cfg_clk);
      clear_write(0, ack_at[0]);
      repeat ((trial < 18) ? 0 : trial - 17)
        @(posedge cfg_clk);
      cfg_reset(4);
      settle();
      read_range(0, data);
    end

    // a clear written during a core reset and met there by a configuration reset, which ends with
    // the core reset or well after it
    reset_errors = 1'b1;
    for (int trial = 0; trial < 2; trial++) begin
      fill_counts(old);
      fork
        core_reset(trial == 0 ? 200 : 90);
        begin
          while (!core_closed)
            @(posedge clk);
          wait_cycles(20);
          clear_write(0, ack_at[0]);
          wait_cycles(10);
          cfg_reset(trial == 0 ? 4 : 40);
        end
      join
      settle();
      read_range(0, data);
      if (data != count_model(0) || data == 0)
        fail($sformatf("ERR_OP read %0d of %0d, so a clear dropped by a configuration reset during a core reset acted",
                       data, count_model(0)));
    end
    reset_errors = 1'b0;
    make_exact();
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

  // STORE ROW ORDER UNDER PERIODIC BACK-PRESSURE
  // Scenario 0: STORE, ZERO and STORE of one register tile. 1: STOREs of five tiles back to back.
  // 2: STORE, ZERO and STORE of an accumulator. 3: STORE, DOT and STORE of an accumulator.
  // 4: three STOREs of one register tile. 5 to 7: STOREs of an accumulator with register tile
  // STOREs and a ZERO between. Each row is checked against the STORE it belongs to in order, and no
  // more than one later row may pass a refused row.
  task automatic store_order_case(int scenario, int period, int phase, int quiet_from, int quiet_to);
    op_record first;
    logic [3:0] tile;
    tile = (scenario == 2 || scenario >= 5) ? 4'd8 : (scenario == 3) ? 4'd9 : 4'd1;
    load(tile, (scenario == 2 || scenario == 3 || scenario >= 5) ? 2 : 0, 1'b1);
    wait_idle();
    first = new_op(OP_STORE, tile);
    st_period = period;
    st_phase = phase;
    st_quiet_from = quiet_from;
    st_quiet_to = quiet_to;
    st_pattern_op = first;
    push_op(first);
    case (scenario)
      0, 2: begin
        zero(tile);
        store(tile);
      end
      1:
        for (int next = 2; next <= 5; next++)
          store(4'(next));
      3: begin
        dot(tile, 3'd2, 3'd3, 1'b1, 1'b0);
        store(tile);
      end
      5: begin
        store(4'd1);
        store(4'd2);
        zero(tile);
        store(4'd3);
        store(tile);
      end
      6: begin
        zero(tile);
        store(4'd1);
        store(4'd2);
        store(tile);
      end
      7: begin
        store(4'd9);
        zero(tile);
        store(4'd9);
        store(tile);
      end
      default: begin
        store(tile);
        store(tile);
      end
    endcase
    wait_idle();
    st_pattern_op = null;
    if (refused_rows.size() != 0)
      fail($sformatf("%0d refused store rows never transferred", refused_rows.size()));
  endtask

  task automatic test_store_order();
    steady_knobs();
    passing_checks = 1'b1;
    load_all();
    wait_idle();

    // st_ready high at even edges from the first STORE's registration, low from edge 33 to 49
    store_order_case(0, 2, 0, 33, 49);

    for (int scenario = 0; scenario < 8; scenario++)
      for (int period = 2; period <= 6; period += 2)
        for (int phase = 0; phase < period; phase++) begin
          store_order_case(scenario, period, phase, 0, -1);
          if (scenario != 1 && scenario != 4)
            store_order_case(scenario, period, phase, 20 + 4 * phase, 36 + 4 * phase);
        end
    passing_checks = 1'b0;
  endtask

  // STORE LATENCY AFTER A REFUSED ROW (part of the stalls run, after test_stalls)
  // A register tile STORE with one of its rows refused once and st_ready high otherwise, followed
  // back to back by an illegal LOAD, an accumulator ZERO or nothing, and then by a STORE of an
  // accumulator or, in the second pass, of a register tile. Wherever st_ready was high from the
  // second STORE's edge E-1, st_valid must rise with its row 0 at edge E+5 for the accumulator and
  // E+3 for the register tile.
  task automatic test_store_latency();
    int applied [2];
    int near [2];
    steady_knobs();
    load_all();
    wait_idle();
    applied = '{0, 0};
    near = '{0, 0};
    for (int kind = 0; kind < 2; kind++)
      for (int position = 0; position < ROWS; position++)
        for (int between = 0; between < 3; between++) begin
          op_record second;
          int due;
          wait_idle();
          wait_cycles(4);
          st_refuse_tile = 4'd1;
          st_refuse_row = 4'(position);
          st_refuse_length = 1;
          st_refuse_armed = 1'b1;
          store(4'd1);
          case (between)
            0: push_op(new_op(OP_LOAD, 4'd12));
            1: zero(4'd9);
            default: ;
          endcase
          second = new_op(OP_STORE, kind == 0 ? 4'd8 : 4'd2);
          latency_op = second;
          latency_rise = -1;
          push_op(second);
          wait_idle();
          latency_op = null;
          if (st_refuse_armed)
            fail($sformatf("store latency: row %0d of tile 1 was never refused", position));
          if (latency_rise < 0)
            fail($sformatf("store latency: row 0 of tile %0d never seen", second.tile));
          due = second.reg_edge + (kind == 0 ? 5 : 3);
          if (latency_low < second.reg_edge - 1) begin
            applied[kind]++;
            if (latency_low >= second.reg_edge - 4)
              near[kind]++;
            if (latency_rise != due)
              fail($sformatf("store latency: STORE of tile %0d registered at edge %0d after row %0d of tile 1 was refused at edge %0d (%s between): row 0 rose at edge %0d, expected %0d",
                             second.tile, second.reg_edge, position, latency_low,
                             between == 0 ? "illegal LOAD" : between == 1 ? "ZERO" : "nothing", latency_rise, due));
          end
        end
    $display("store latency: %0d accumulator and %0d register tile STOREs checked, %0d and %0d of them within three edges of the refusal",
             applied[0], applied[1], near[0], near[1]);
    if (near[0] == 0 || near[1] == 0)
      fail("store latency: no STORE registered within three edges of a refusal with st_ready high from its edge E-1");
  endtask

  // STATUS ACROSS A CORE RESET
  // A core reset with no operations queued behind it.
  task automatic core_reset_bare(int cycles);
    core_reset_left = cycles;
    wait (rst_n == 1'b0);
    while (core_reset_left > 0 || !rst_n || core_closed)
      @(posedge clk);
  endtask

  // STATUS is read back to back across a long core reset while a DOT runs. Until the pin rises a read
  // returns the old shadow (with core_reset in the first cycle after it sets) or 0x6, and 0x6 once
  // it has returned 0x6.
  task automatic status_across_reset(int delay);
    realtime fall_at;
    realtime rise_at;
    logic [31:0] old_value;
    bit pinned;
    bit done;
    dot(4'd8, 3'd0, 3'd1, 1'b1, 1'b0);
    while (current_op == null || current_op.code != OP_DOT || !current_op.registered)
      @(posedge clk);
    wait_cycles(SETTLE_CYCLES);
    reg_read(ADDR_STATUS, old_value);
    if (old_value !== (STATUS_BUSY | STATUS_ENABLE | 32'h10))
      fail($sformatf("STATUS read %0h before the core reset, with a DOT running", old_value));
    fall_at = 0.0;
    rise_at = 0.0;
    pinned = 1'b0;
    done = 1'b0;
    fork
      begin
        wait_cycles(delay);
        core_reset_left = 150;
        wait (rst_n == 1'b0);
        fall_at = $realtime;
        wait (rst_n == 1'b1);
        rise_at = $realtime;
      end
      while (!done) begin
        reg_request request;
        request = make_request(1'b0, ADDR_STATUS, '0);
        reg_queue.push_back(request);
        while (!request.done)
          @(posedge cfg_clk);
        if (fall_at == 0.0 || request.ack_at < fall_at)
          old_value = request.rdata;
        else if (rise_at == 0.0 || request.ack_at < rise_at) begin
          if (!request.rdata[2])
            fail($sformatf("STATUS read %0h %0.1f ns into a core reset, with MODE.enable 1",
                           request.rdata, request.ack_at - fall_at));
          else if (request.rdata == 32'h6)
            pinned = 1'b1;
          else if (pinned || (request.rdata != old_value && request.rdata != (old_value | STATUS_CORE_RESET)))
            fail($sformatf("STATUS read %0h %0.1f ns into a core reset, old shadow %0h",
                           request.rdata, request.ack_at - fall_at, old_value));
        end else
          done = 1'b1;
      end
    join
    if (!pinned)
      fail("STATUS never read 0x6 in a core reset of 150 cycles");
    while (!core_started || core_closed)
      @(posedge clk);
  endtask

  // After a short core reset, a count clear must leave the old count in every read within
  // CLEAR_OLD_NS of its acknowledge, which one round of the copy loop gives.
  task automatic clear_after_short_reset(int cycles, int delay);
    logic [31:0] old [3];
    realtime ack_at [3];
    wait_cycles(delay);
    core_reset_bare(cycles);
    settle();
    count_events(0, 3);
    settle();
    for (int index = 0; index < 3; index++) begin
      old[index] = count_model(index);
      ack_at[index] = 0.0;
    end
    if (old[0] != 3)
      fail($sformatf("ERR_OP model %0d after three illegal operations", old[0]));
    read_exact(old);
    clear_write(0, ack_at[0]);
    watch_clears(3'b001, old, ack_at);
  endtask

  task automatic test_status_reset();
    steady_knobs();
    load_all();
    wait_idle();
    for (int trial = 0; trial < 8; trial++)
      status_across_reset(5 * trial);
    wait_idle();
    for (int cycles = 4; cycles <= 10; cycles++)
      for (int delay = 0; delay < 24; delay += 3)
        clear_after_short_reset(cycles, delay);
    wait_cycles(SETTLE_CYCLES);
    read_expect(ADDR_STATUS, STATUS_ENABLE);
    load(4'd3);
    store(4'd3);
  endtask

  // REGISTER REQUEST AT A CONFIGURATION RESET
  // A request is presented on the pins first at the given cfg_clk edge after cfg_rst_n falls and held
  // until reg_ack. Accumulator ZEROs are offered back to back, so op_ready must stay high from the
  // fall to the edge that raises that acknowledge, and reg_rdata may change only with it.
  task automatic request_at_reset(int kind, int edge_after_fall);
    realtime fall_at;
    realtime ack_at;
    realtime low_at [$];
    int low_edges;
    bit watching;
    for (int i = 0; i < 160; i++)
      zero(4'(8 + i % 2));
    while (outstanding == 0)
      @(posedge clk);
    wait_cycles(10);
    reg_manual = 1'b1;
    rdata_watch = 1'b1;
    watching = 1'b1;
    fork
      while (watching) begin
        @(negedge clk);
        if (watching && !op_ready)
          low_at.push_back($realtime);
      end
      begin
        @(negedge cfg_clk);
        cfg_reset_left = 5;
        wait (cfg_rst_n == 1'b0);
        fall_at = $realtime;
        for (int edge_number = 1; edge_number < edge_after_fall; edge_number++)
          @(negedge cfg_clk);
        reg_req = 1'b1;
        reg_write = kind == 0;
        reg_addr = (kind == 0) ? ADDR_MODE : ADDR_STATUS;
        reg_wdata = 32'h0;
        do
          @(negedge cfg_clk);
        while (!(reg_ack && !cfg_closed));
        ack_at = $realtime - cfg_period_ns / 2.0;
        watching = 1'b0;
        if (kind == 0) begin
          model.register_write(ADDR_MODE, 32'h0);
          mode_zero_since = edge_count;
          mode_zero_pending = 1'b1;
        end
        reg_req = 1'b0;
      end
    join
    low_edges = 0;
    foreach (low_at[i])
      if (low_at[i] < ack_at + period_ns)
        low_edges++;
    if (low_edges != 0)
      fail($sformatf("op_ready low at %0d edges between a configuration reset and the acknowledge of a request presented at its edge %0d",
                     low_edges, edge_after_fall));
    @(negedge cfg_clk);
    reg_manual = 1'b0;
    reg_ack_hold = 1'b0;
    if (kind == 0)
      reg_write_word(ADDR_MODE, 32'h1);
    wait_idle();
    rdata_watch = 1'b0;
  endtask

  task automatic test_port_reset();
    steady_knobs();
    wait_cycles(SETTLE_CYCLES);
    for (int kind = 0; kind < 2; kind++)
      for (int edge_number = 1; edge_number <= 6; edge_number++)
        request_at_reset(kind, edge_number);
    read_expect(ADDR_MODE, 32'h1);
    load(4'd3);
    store(4'd3);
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
      "stalls": begin
        test_stalls();
        test_store_latency();
      end
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "registers": test_registers();
      "workload": test_workload();
      "store_order": test_store_order();
      "status_reset": test_status_reset();
      "port_reset": test_port_reset();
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
