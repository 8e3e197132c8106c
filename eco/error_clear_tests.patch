diff --git a/model/tmu_model.sv b/model/tmu_model.sv
index a1dddf1..5e12df1 100644
--- a/model/tmu_model.sv
+++ b/model/tmu_model.sv
@@ -177,9 +177,16 @@ package tmu_model_pkg;
     endfunction
 
     // REGISTERS
+    // A write to a count clears it and ignores the data. The clear comes before any event of its
+    // own cycle, so that event is counted.
     function void register_write(logic [7:0] addr, logic [31:0] data);
-      if (addr == ADDR_MODE)
-        mode_enable = data[0];
+      case (addr)
+        ADDR_MODE: mode_enable = data[0];
+        ADDR_ERR_OP: err_op = 0;
+        ADDR_ERR_TAG: err_tag = 0;
+        ADDR_ERR_REPEAT: err_repeat = 0;
+        default: ;
+      endcase
     endfunction
 
     // Fixed part of a read; STATUS and the counts come from the core and are checked by the bench.
diff --git a/tb/tmu_tb.sv b/tb/tmu_tb.sv
index 7604267..22dbff8 100644
--- a/tb/tmu_tb.sv
+++ b/tb/tmu_tb.sv
@@ -9,6 +9,11 @@ module tmu_tb;
   localparam int REG_ACK_LIMIT = 32;
   localparam realtime SHADOW_AGE_NS = 3000.0;  // oldest register shadow a read may return
   localparam int SHADOW_WAIT_CYCLES = 3400;    // just over SHADOW_AGE_NS at 0.909 ns
+  localparam int SETTLE_CYCLES = 60;           // over the 44 ns in which a read catches up with the core
+  localparam realtime CLEAR_ACT_NS = 24.0;     // acknowledge to the clear in the core
+  localparam realtime CLEAR_RESET_NS = 25.0;   // reopened core ports to a clear held over a core reset
+  localparam realtime CLEAR_OLD_NS = 23.0;     // a read starting sooner after the acknowledge sees the old count
+  localparam realtime CLEAR_SEEN_NS = 66.0;    // a read starting this long after it sees the clear
 
   localparam logic [31:0] STATUS_BUSY = 32'h01;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h02;
@@ -244,6 +249,8 @@ module tmu_tb;
     logic [31:0] rdata;
     bit done;
     bit aborted;
+    realtime start_at;                         // reg_req raised
+    realtime ack_at;                           // edge that raised reg_ack
 
     function new(bit write_in, logic [7:0] addr_in, logic [31:0] wdata_in);
       write = write_in;
@@ -252,12 +259,16 @@ module tmu_tb;
       rdata = '0;
       done = 1'b0;
       aborted = 1'b0;
+      start_at = 0.0;
+      ack_at = 0.0;
     endfunction
   endclass
 
+  // A count after a clear is known only within a range, so a sample holds the lowest value too.
   typedef struct {
     realtime at;
     logic [31:0] value;
+    logic [31:0] floor;
   } sample_t;
 
   // BENCH STATE
@@ -355,6 +366,26 @@ module tmu_tb;
   sample_t err_tag_history [$];
   sample_t err_repeat_history [$];
 
+  // count clears, indexed ERR_OP, ERR_TAG, ERR_REPEAT
+  localparam logic [7:0] COUNT_ADDRESS [3] = '{ADDR_ERR_OP, ADDR_ERR_TAG, ADDR_ERR_REPEAT};
+  localparam string COUNT_NAME [3] = '{"ERR_OP", "ERR_TAG", "ERR_REPEAT"};
+  logic [31:0] count_last [3] = '{0, 0, 0};      // model count at the last core step
+  logic [31:0] count_floor [3] = '{0, 0, 0};
+  logic [31:0] count_ceiling [3] = '{0, 0, 0};
+  realtime clear_deadline [3] = '{0.0, 0.0, 0.0};
+  bit clear_open [3] = '{1'b0, 1'b0, 1'b0};
+  bit clear_maybe [3] = '{1'b0, 1'b0, 1'b0};     // a configuration reset may have dropped the clear
+  bit clear_held [3] = '{1'b0, 1'b0, 1'b0};      // written while the core was in reset
+  bit reset_errors = 1'b0;                       // errors of every kind right after a core reset
+  realtime latest_old_ns = 0.0;
+  realtime slowest_clear_ns = 0.0;
+  int latency_trials = 0;
+  bit event_logging [3] = '{1'b0, 1'b0, 1'b0};  // log the edge of each event of a count
+  // A fixed array with a count: Verilator 5.046 kept only the last push to a queue held in an array here.
+  localparam int EVENT_LOG_SIZE = 1024;
+  int event_edges [3][EVENT_LOG_SIZE];           // edges at which the model counted, one entry an event
+  int event_count [3] = '{0, 0, 0};
+
   // FAILURE
   function automatic void fail(string reason);
     $display("BENCH FAIL %s (test %s, core edge %0d, time %0t)", reason, test_name, edge_count, $realtime);
@@ -384,12 +415,14 @@ module tmu_tb;
   endfunction
 
   // HISTORIES FOR REGISTER READS
-  function automatic void history_note(ref sample_t history [$], input logic [31:0] value);
+  function automatic void history_note(ref sample_t history [$], input logic [31:0] value,
+                                       input logic [31:0] floor);
     sample_t entry;
-    if (history.size() > 0 && history[history.size()-1].value == value)
+    if (history.size() > 0 && history[history.size()-1].value == value && history[history.size()-1].floor == floor)
       return;
     entry.at = $realtime;
     entry.value = value;
+    entry.floor = floor;
     history.push_back(entry);
     while (history.size() > 2 && history[1].at < $realtime - 2.0 * SHADOW_AGE_NS)
       void'(history.pop_front());
@@ -399,6 +432,7 @@ module tmu_tb;
     sample_t entry;
     entry.at = $realtime;
     entry.value = value;
+    entry.floor = value;
     history.push_back(entry);
   endfunction
 
@@ -412,7 +446,7 @@ module tmu_tb;
         break;
       if (i + 1 < history.size() && history[i+1].at <= oldest)
         continue;
-      if ((history[i].value & mask) == (value & mask))
+      if ((value & mask) >= (history[i].floor & mask) && (value & mask) <= (history[i].value & mask))
         return 1'b1;
     end
     return 1'b0;
@@ -428,11 +462,66 @@ module tmu_tb;
     return value;
   endfunction
 
+  function automatic logic [31:0] saturate(logic [31:0] count);
+    return (count > COUNT_LIMIT) ? COUNT_LIMIT : count;
+  endfunction
+
+  function automatic int count_index(logic [7:0] addr);
+    for (int index = 0; index < 3; index++)
+      if (addr == COUNT_ADDRESS[index])
+        return index;
+    return -1;
+  endfunction
+
+  // COUNT RANGES
+  // The model clears a count when the write is presented, before the core can. The core clears it
+  // within CLEAR_ACT_NS of the acknowledge, so until then the count may still run on, and from then
+  // on it holds at least the events since that bound. A clear held over a core reset gets the same
+  // bound from the end of the reset.
+  function automatic void clear_presented(int index, logic [31:0] wdata);
+    model.register_write(COUNT_ADDRESS[index], wdata);
+    count_last[index] = 0;
+    count_floor[index] = 0;
+    clear_open[index] = 1'b1;
+    clear_maybe[index] = 1'b0;
+    clear_held[index] = core_reset_model;
+    clear_deadline[index] = $realtime + cfg_period_ns / 2.0 + CLEAR_ACT_NS;
+  endfunction
+
+  function automatic void track_count(int index);
+    logic [31:0] value;
+    logic [31:0] step;
+    value = model.register_read(COUNT_ADDRESS[index]);
+    step = value - count_last[index];
+    count_last[index] = value;
+    if (event_logging[index] && step <= 2)
+      for (int i = 0; i < int'(step); i++) begin
+        if (event_count[index] == EVENT_LOG_SIZE)
+          fail($sformatf("more than %0d events of %s logged", EVENT_LOG_SIZE, COUNT_NAME[index]));
+        else begin
+          event_edges[index][event_count[index]] = edge_count;
+          event_count[index]++;
+        end
+      end
+    count_ceiling[index] = saturate(count_ceiling[index] + step);
+    if (clear_open[index]) begin
+      if (core_reset_model && clear_deadline[index] < $realtime + period_ns / 2.0 + CLEAR_RESET_NS)
+        clear_deadline[index] = $realtime + period_ns / 2.0 + CLEAR_RESET_NS;
+      if ($realtime >= clear_deadline[index])
+        clear_open[index] = 1'b0;
+    end else
+      count_floor[index] = saturate(count_floor[index] + step);
+    if (!clear_open[index] && !clear_maybe[index])
+      count_ceiling[index] = value;
+  endfunction
+
   function automatic void note_core_state();
-    history_note(status_history, status_model());
-    history_note(err_op_history, model.err_op);
-    history_note(err_tag_history, model.err_tag);
-    history_note(err_repeat_history, model.err_repeat);
+    history_note(status_history, status_model(), status_model());
+    for (int index = 0; index < 3; index++)
+      track_count(index);
+    history_note(err_op_history, count_ceiling[0], count_floor[0]);
+    history_note(err_tag_history, count_ceiling[1], count_floor[1]);
+    history_note(err_repeat_history, count_ceiling[2], count_floor[2]);
   endfunction
 
   // CLOCKS
@@ -511,6 +600,13 @@ module tmu_tb;
     ld_offering = 1'b0;
     current_op = null;
     model.reset_core();
+    for (int index = 0; index < 3; index++) begin
+      count_last[index] = 0;
+      count_floor[index] = 0;
+      count_ceiling[index] = 0;
+      if (!clear_open[index])
+        clear_maybe[index] = 1'b0;
+    end
     core_flushes++;
     reset_windows++;
   endfunction
@@ -854,6 +950,13 @@ module tmu_tb;
     reg_ack_hold = 1'b0;
     mode_zero_pending = 1'b0;
     model.reset_cfg();
+    // A clear that the core has not taken is dropped. One written during a core reset that is still
+    // on is surely dropped, and the count is exact again. Otherwise the clear may have been taken.
+    for (int index = 0; index < 3; index++)
+      if (clear_open[index] && clear_held[index] && !rst_n)
+        clear_open[index] = 1'b0;
+      else if (clear_open[index])
+        clear_maybe[index] = 1'b1;
     // The shadow is cleared, so reads may return zero until the next copy from the core.
     history_force(status_history, '0);
     history_force(err_op_history, '0);
@@ -868,7 +971,9 @@ module tmu_tb;
     if (request.write) begin
       if (data !== '0)
         fail($sformatf("reg_rdata %0h on a write acknowledge", data));
-      model.register_write(request.addr, request.wdata);
+      // A count clear reached the model when it was presented.
+      if (count_index(request.addr) < 0)
+        model.register_write(request.addr, request.wdata);
       if (request.addr == ADDR_MODE)
         mode_zero_pending = 1'b0;
       return;
@@ -890,15 +995,15 @@ module tmu_tb;
       end
       ADDR_ERR_OP: begin
         if (data[31:16] != 0 || !history_allows(err_op_history, data, 32'hFFFF))
-          fail($sformatf("ERR_OP read %0d, model %0d", data, model.err_op));
+          fail($sformatf("ERR_OP read %0d, model %0d to %0d", data, count_floor[0], count_ceiling[0]));
       end
       ADDR_ERR_TAG: begin
         if (data[31:16] != 0 || !history_allows(err_tag_history, data, 32'hFFFF))
-          fail($sformatf("ERR_TAG read %0d, model %0d", data, model.err_tag));
+          fail($sformatf("ERR_TAG read %0d, model %0d to %0d", data, count_floor[1], count_ceiling[1]));
       end
       ADDR_ERR_REPEAT: begin
         if (data[31:16] != 0 || !history_allows(err_repeat_history, data, 32'hFFFF))
-          fail($sformatf("ERR_REPEAT read %0d, model %0d", data, model.err_repeat));
+          fail($sformatf("ERR_REPEAT read %0d, model %0d to %0d", data, count_floor[2], count_ceiling[2]));
       end
       default: begin
         if (data !== model.register_read(request.addr))
@@ -940,6 +1045,7 @@ module tmu_tb;
         if (cfg_low_edges == 0)
           check_register(reg_active, reg_rdata);
         reg_active.rdata = reg_rdata;
+        reg_active.ack_at = $realtime - cfg_period_ns / 2.0;
         reg_active.done = 1'b1;
         reg_active = null;
       end
@@ -965,6 +1071,9 @@ module tmu_tb;
         reg_write = reg_active.write;
         reg_addr = reg_active.addr;
         reg_wdata = reg_active.write ? reg_active.wdata : random32();
+        reg_active.start_at = $realtime;
+        if (reg_active.write && count_index(reg_active.addr) >= 0)
+          clear_presented(count_index(reg_active.addr), reg_active.wdata);
         if (reg_active.write && reg_active.addr == ADDR_MODE && !reg_active.wdata[0]) begin
           if (model.mode_enable && !mode_zero_pending)
             mode_zero_since = edge_count;
@@ -1115,6 +1224,11 @@ module tmu_tb;
 
   // Operations queued inside the reset are presented from the first cycle after it.
   function automatic void after_reset();
+    if (reset_errors) begin
+      count_events(0, 3);
+      count_events(1, 2);
+      count_events(2, 2);
+    end
     zero(4'd8);
     load(4'd4);
     dot(4'd8, 3'd4, 3'd4, 1'b1, 1'b0);
@@ -1280,10 +1394,208 @@ module tmu_tb;
     push_op(op);
   endfunction
 
+  // COUNT CLEAR HELPERS
+  // Events on one count: illegal operations, or a LOAD of 16 rows with that many wrong tags or repeats.
+  function automatic void count_events(int index, int number);
+    logic [3:0] tags [ROWS];
+    logic [3:0] row_numbers [ROWS];
+    if (index == 0) begin
+      for (int i = 0; i < number; i++)
+        push_op(new_op(OP_STORE, 4'(10 + random_below(6))));
+      return;
+    end
+    for (int i = 0; i < ROWS; i++) begin
+      tags[i] = (index == 1 && i < number) ? 4'd3 : 4'd2;
+      row_numbers[i] = (index == 2 && i <= number) ? 4'd0 : 4'(i);
+    end
+    load_tagged(4'd2, tags, row_numbers);
+  endfunction
+
+  task automatic settle();
+    wait_idle();
+    wait_cycles(SETTLE_CYCLES);
+  endtask
+
+  function automatic logic [31:0] count_model(int index);
+    return model.register_read(COUNT_ADDRESS[index]);
+  endfunction
+
+  task automatic clear_write(int index, output realtime ack_at);
+    reg_request request;
+    request = make_request(1'b1, COUNT_ADDRESS[index], random32());
+    reg_queue.push_back(request);
+    while (!request.done)
+      @(posedge cfg_clk);
+    ack_at = request.ack_at;
+  endtask
+
+  // After traffic the count must lie between the events since the latest and the earliest
+  // moment at which the clear may have acted.
+  task automatic read_range(int index, output logic [31:0] data);
+    reg_read(COUNT_ADDRESS[index], data);
+    if (data < count_floor[index] || data > count_ceiling[index])
+      fail($sformatf("%s read %0d after a clear, expected %0d to %0d", COUNT_NAME[index], data,
+                     count_floor[index], count_ceiling[index]));
+  endtask
+
+  task automatic read_exact(logic [31:0] old [3]);
+    for (int index = 0; index < 3; index++)
+      read_expect(COUNT_ADDRESS[index], old[index]);
+  endtask
+
+  // Reads the cleared counts back to back from the cycle after the acknowledge, with no events.
+  // A read that starts within CLEAR_OLD_NS of its count's first acknowledge sees the old count,
+  // one from CLEAR_SEEN_NS on sees 0, and none goes back to the old count once 0 was read.
+  task automatic watch_clears(bit [2:0] cleared, logic [31:0] old [3], realtime ack_at [3]);
+    bit seen [3];
+    bit late [3];
+    bit waiting;
+    int index;
+    reg_request request;
+    realtime age;
+    seen = '{1'b0, 1'b0, 1'b0};
+    late = '{1'b0, 1'b0, 1'b0};
+    index = 0;
+    waiting = 1'b1;
+    while (waiting) begin
+      while (!cleared[index])
+        index = (index + 1) % 3;
+      request = make_request(1'b0, COUNT_ADDRESS[index], '0);
+      reg_queue.push_back(request);
+      while (!request.done)
+        @(posedge cfg_clk);
+      age = request.start_at - ack_at[index];
+      if (request.rdata == 0) begin
+        if (age < CLEAR_OLD_NS)
+          fail($sformatf("%s cleared already in a read %0.1f ns after the acknowledge", COUNT_NAME[index], age));
+        if (!seen[index] && $countones(cleared) == 1 && age > slowest_clear_ns)
+          slowest_clear_ns = age;
+        seen[index] = 1'b1;
+      end else if (request.rdata == old[index] && !seen[index] && age < CLEAR_SEEN_NS) begin
+        if (age > latest_old_ns)
+          latest_old_ns = age;
+      end else if (request.rdata == old[index] && !seen[index])
+        fail($sformatf("%s still read the old count %0h in a read %0.1f ns after the clear's acknowledge",
+                       COUNT_NAME[index], old[index], age));
+      else
+        fail($sformatf("%s read %0h in a read %0.1f ns after the clear's acknowledge, old count %0h%s",
+                       COUNT_NAME[index], request.rdata, age, old[index], seen[index] ? ", 0 read before" : ""));
+      if (age >= CLEAR_SEEN_NS)
+        late[index] = 1'b1;
+      waiting = 1'b0;
+      for (int other = 0; other < 3; other++)
+        if (cleared[other] && !late[other])
+          waiting = 1'b1;
+      index = (index + 1) % 3;
+    end
+    for (int other = 0; other < 3; other++)
+      if (!cleared[other])
+        read_expect(COUNT_ADDRESS[other], old[other]);
+  endtask
+
+  // EVERY EVENT ACCOUNTED FOR ACROSS A CLEAR
+  // The hold register's copy at the capture that takes a clear holds the events up to the cycle before
+  // that capture. The count takes the event of the capture's own cycle, and the clear in the next cycle
+  // removes it and keeps that next cycle's event. So the last count that reads show before the clear and
+  // the count after it miss exactly one event (see Count clears in the specification). The bench logs
+  // the edge of each event as the model counts it, which is a fixed number of cycles ahead of the core,
+  // and reads the count back to back from the acknowledge until the count falls. A read takes two
+  // cfg_clk cycles and a round of the copy loop at least two of each clock, so the reads see every
+  // copy, the last old one too; a copy missed would fail the trial, not pass it. If the old count ends
+  // at event j, the capture came after event j-1 and no later than event j. When events j-1, j and j+1
+  // came in consecutive cycles, the capture was at event j, and the count after the clear must be the
+  // events from j+1 on: a clear that dropped the event of its own cycle, or acted a cycle late, would
+  // leave one fewer. Otherwise the count may also hold event j, and the trial is not conclusive.
+  int accounting_trials = 0;
+  int accounting_conclusive [3] = '{0, 0, 0};
+
+  task automatic clear_accounting(int index, int loads, int lead);
+    logic [31:0] first;
+    logic [31:0] previous;
+    logic [31:0] data;
+    logic [31:0] remaining;
+    realtime ack_at;
+    bit fell;
+    int total;
+    int counted;
+    make_exact();
+    first = count_model(index);
+    event_count[index] = 0;
+    event_logging[index] = 1'b1;
+    if (index == 0)
+      count_events(0, 16 * loads);
+    else
+      for (int i = 0; i < loads; i++)
+        count_events(index, index == 1 ? ROWS : ROWS - 1);
+    wait_cycles(lead);
+    clear_write(index, ack_at);
+    previous = first;
+    fell = 1'b0;
+    while (!fell) begin
+      reg_read(COUNT_ADDRESS[index], data);
+      if (data < previous)
+        fell = 1'b1;
+      else
+        previous = data;
+      if (!fell && $realtime - ack_at > 2.0 * CLEAR_SEEN_NS) begin
+        fail($sformatf("%s never fell after its clear (last read %0d)", COUNT_NAME[index], data));
+        return;
+      end
+    end
+    wait_idle();
+    settle();
+    event_logging[index] = 1'b0;
+    reg_read(COUNT_ADDRESS[index], remaining);
+    total = event_count[index];
+    counted = previous - first;
+    accounting_trials++;
+    if (counted < 1 || counted >= total - 1) begin
+      fail($sformatf("%s clear accounting: the old count %0d holds %0d of %0d events, so the clear did not fall among them",
+                     COUNT_NAME[index], previous, counted, total));
+      return;
+    end
+    if (event_edges[index][counted] - event_edges[index][counted - 1] == 1 &&
+        event_edges[index][counted + 1] - event_edges[index][counted] == 1) begin
+      accounting_conclusive[index]++;
+      if (remaining != total - counted - 1)
+        fail($sformatf("%s read %0d after its clear, expected %0d: %0d events, %0d of them in the last old count, one at the capture",
+                       COUNT_NAME[index], remaining, total - counted - 1, total, counted));
+    end else if (remaining != total - counted - 1 && remaining != total - counted)
+      fail($sformatf("%s read %0d after its clear, expected %0d or %0d: %0d events, %0d of them in the last old count",
+                     COUNT_NAME[index], remaining, total - counted - 1, total - counted, total, counted));
+  endtask
+
+  // A quiet clear makes a count that traffic left within a range exact again.
+  task automatic make_exact();
+    realtime ack_at;
+    wait_idle();
+    for (int index = 0; index < 3; index++)
+      if (clear_open[index] || clear_maybe[index] || count_floor[index] != count_ceiling[index])
+        clear_write(index, ack_at);
+    settle();
+  endtask
+
+  // Gives each count some events and waits until reads show them exactly.
+  task automatic fill_counts(output logic [31:0] old [3]);
+    make_exact();
+    count_events(0, 1 + random_below(6));
+    count_events(1, 1 + random_below(8));
+    count_events(2, 1 + random_below(8));
+    settle();
+    for (int index = 0; index < 3; index++) begin
+      old[index] = count_model(index);
+      if (old[index] == 0 || clear_open[index] || clear_maybe[index] || count_floor[index] != old[index])
+        fail($sformatf("%s not settled before a clear test", COUNT_NAME[index]));
+    end
+    read_exact(old);
+  endtask
+
   task automatic test_errors();
     logic [3:0] tags [ROWS];
     logic [3:0] row_numbers [ROWS];
     logic [31:0] data;
+    logic [31:0] old [3];
+    realtime ack_at [3];
     int loads;
     steady_knobs();
     load_all();
@@ -1418,6 +1730,20 @@ module tmu_tb;
     read_expect(ADDR_ERR_TAG, COUNT_LIMIT);
     read_expect(ADDR_ERR_OP, COUNT_LIMIT);
     read_expect(ADDR_ERR_REPEAT, model.err_repeat);
+
+    // clears at saturation: ERR_TAG alone, then ERR_OP with an illegal operation in every cycle
+    old = '{COUNT_LIMIT, COUNT_LIMIT, model.err_repeat};
+    clear_write(1, ack_at[1]);
+    watch_clears(3'b010, old, ack_at);
+    read_expect(ADDR_ERR_OP, COUNT_LIMIT);
+    count_events(0, 150);
+    wait_cycles(30);
+    clear_write(0, ack_at[0]);
+    settle();
+    read_range(0, data);
+    make_exact();
+    read_expect(ADDR_ERR_OP, 0);
+    read_expect(ADDR_ERR_TAG, 0);
   endtask
 
   task automatic test_stalls();
@@ -1647,7 +1973,7 @@ module tmu_tb;
       read_expect(8'(addr), 0);
     end
 
-    // writes to read-only and unmapped addresses are ignored
+    // writes to STATUS, INFO and unmapped addresses are ignored, and clears leave zero counts at zero
     reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_write_word(ADDR_ERR_OP, 32'h1234);
     reg_write_word(ADDR_ERR_TAG, 32'hFFFF);
@@ -1713,6 +2039,8 @@ module tmu_tb;
     cmp_hold = 1'b0;
     wait_idle();
 
+    test_clears();
+
     // back-to-back requests while DOTs run
     dot(4'd9, 3'd2, 3'd3, 1'b0, 1'b0);
     dot(4'd9, 3'd4, 3'd5, 1'b1, 1'b0);
@@ -1729,6 +2057,265 @@ module tmu_tb;
     read_expect(ADDR_STATUS, STATUS_ENABLE);
   endtask
 
+  task automatic test_clears();
+    localparam logic [7:0] NEAR [20] = '{8'h00, 8'h04, 8'h09, 8'h0A, 8'h0D, 8'h0E, 8'h11, 8'h12, 8'h14, 8'h18,
+                                         8'h1C, 8'h28, 8'h2C, 8'h30, 8'h48, 8'h4C, 8'h50, 8'h88, 8'h8C, 8'h90};
+    logic [31:0] old [3];
+    logic [31:0] data;
+    realtime ack_at [3];
+    int index;
+    int acted;
+    int dropped;
+    steady_knobs();
+    load_all();
+    wait_idle();
+
+    // a read right after the acknowledge, and the latency at every phase of the copy loop
+    for (int trial = 0; trial < 45; trial++) begin
+      index = trial % 3;
+      fill_counts(old);
+      repeat (random_below(7))
+        @(posedge cfg_clk);
+      wait_cycles(random_below(6));
+      clear_write(index, ack_at[index]);
+      watch_clears(3'b001 << index, old, ack_at);
+      latency_trials++;
+    end
+    $display("count clears: %0d trials, old count read up to %0.1f ns and cleared count first read up to %0.1f ns after the acknowledge (bounds %0.0f and %0.0f ns)",
+             latency_trials, latest_old_ns, slowest_clear_ns, CLEAR_OLD_NS, CLEAR_SEEN_NS);
+
+    // each count cleared alone while the other two count
+    for (index = 0; index < 3; index++) begin
+      fill_counts(old);
+      for (int i = 0; i < 6; i++)
+        for (int other = 0; other < 3; other++)
+          if (other != index)
+            count_events(other, 1 + random_below(6));
+      wait_cycles(30 + random_below(30));
+      clear_write(index, ack_at[index]);
+      for (int other = 0; other < 3; other++)
+        if (other != index)
+          reg_read(COUNT_ADDRESS[other], data);
+      settle();
+      for (int other = 0; other < 3; other++)
+        read_expect(COUNT_ADDRESS[other], other == index ? 0 : count_model(other));
+    end
+
+    // a clear that meets an illegal operation in its own cycle, with one in every cycle
+    make_exact();
+    count_events(0, 200);
+    wait_cycles(40);
+    clear_write(0, ack_at[0]);
+    settle();
+    read_range(0, data);
+
+    // the same for each count, with every event accounted for: the old count read last before the clear
+    // and the count after it miss exactly the event of the capture's cycle
+    for (int trial = 0; trial < 18; trial++)
+      clear_accounting(trial % 3, 10, 40 + 7 * (trial / 3));
+    $display("count clear accounting: %0d trials, conclusive for ERR_OP %0d, ERR_TAG %0d, ERR_REPEAT %0d",
+             accounting_trials, accounting_conclusive[0], accounting_conclusive[1], accounting_conclusive[2]);
+    for (int other = 0; other < 3; other++)
+      if (accounting_conclusive[other] == 0)
+        fail($sformatf("no conclusive clear accounting trial for %s", COUNT_NAME[other]));
+
+    // a clear while all three count, at every phase of the copy loop
+    for (int trial = 0; trial < 9; trial++) begin
+      index = trial % 3;
+      make_exact();
+      for (int i = 0; i < 5; i++) begin
+        count_events(0, 2);
+        count_events(1, 1 + random_below(5));
+        count_events(2, 1 + random_below(5));
+      end
+      wait_cycles(10 + 9 * trial);
+      clear_write(index, ack_at[index]);
+      for (int other = 0; other < 3; other++)
+        reg_read(COUNT_ADDRESS[other], data);
+      settle();
+      for (int other = 0; other < 3; other++)
+        if (other == index)
+          read_range(other, data);
+        else
+          read_expect(COUNT_ADDRESS[other], count_model(other));
+    end
+
+    // back-to-back clears: one count twice or three times, two counts, all three
+    for (int pattern = 0; pattern < 6; pattern++) begin
+      int order [$];
+      reg_request requests [$];
+      bit [2:0] cleared;
+      case (pattern)
+        0: order = '{0, 0};
+        1: order = '{1, 1, 1};
+        2: order = '{0, 1};
+        3: order = '{2, 0};
+        4: order = '{0, 1, 2};
+        default: order = '{2, 2, 1};
+      endcase
+      fill_counts(old);
+      repeat (random_below(7))
+        @(posedge cfg_clk);
+      foreach (order[i]) begin
+        requests.push_back(make_request(1'b1, COUNT_ADDRESS[order[i]], i[0] ? 32'hFFFF_FFFF : 32'h0));
+        reg_queue.push_back(requests[i]);
+      end
+      while (!requests[requests.size()-1].done)
+        @(posedge cfg_clk);
+      cleared = '0;
+      foreach (order[i])
+        if (!cleared[order[i]]) begin
+          cleared[order[i]] = 1'b1;
+          ack_at[order[i]] = requests[i].ack_at;
+        end
+      watch_clears(cleared, old, ack_at);
+    end
+
+    // ERR_OP cleared twice back to back and once more soon after, while it counts in every cycle
+    make_exact();
+    count_events(0, 200);
+    wait_cycles(20);
+    reg_write_word(ADDR_ERR_OP, 32'h0);
+    reg_write_word(ADDR_ERR_OP, 32'h0);
+    wait_cycles(12);
+    reg_write_word(ADDR_ERR_OP, 32'h0);
+    settle();
+    read_range(0, data);
+
+    // writes next to the counts, and reads of them, clear nothing
+    fill_counts(old);
+    foreach (NEAR[i])
+      reg_write_word(NEAR[i], 32'hFFFF_FFFF);
+    settle();
+    read_exact(old);
+    read_exact(old);
+    read_expect(ADDR_MODE, 32'h1);
+
+    // a clear written during a core reset, with errors of every kind from the first cycle after it
+    reset_errors = 1'b1;
+    fill_counts(old);
+    fork
+      core_reset(300);
+      begin
+        while (!core_closed)
+          @(posedge clk);
+        wait_cycles(100);
+        clear_write(1, ack_at[1]);
+        read_expect(ADDR_ERR_TAG, 0);
+        read_expect(ADDR_ERR_OP, 0);
+      end
+    join
+    settle();
+    read_range(1, data);
+    read_expect(ADDR_ERR_OP, count_model(0));
+    read_expect(ADDR_ERR_REPEAT, count_model(2));
+
+    // clears written in the first cycles after a short core reset
+    for (int trial = 0; trial < 9; trial++) begin
+      index = trial % 3;
+      fill_counts(old);
+      fork
+        core_reset(5 + trial % 3);
+        begin
+          while (!core_closed)
+            @(posedge clk);
+          while (core_closed)
+            @(posedge clk);
+          wait_cycles(trial);
+          clear_write(index, ack_at[index]);
+        end
+      join
+      settle();
+      for (int other = 0; other < 3; other++)
+        if (other == index)
+          read_range(other, data);
+        else
+          read_expect(COUNT_ADDRESS[other], count_model(other));
+    end
+
+    // clears still in flight when a core reset starts
+    for (int trial = 0; trial < 9; trial++) begin
+      index = trial % 3;
+      fill_counts(old);
+      clear_write(index, ack_at[index]);
+      wait_cycles(3 * trial);
+      core_reset(5 + trial % 3);
+      settle();
+      for (int other = 0; other < 3; other++)
+        if (other == index)
+          read_range(other, data);
+        else
+          read_expect(COUNT_ADDRESS[other], count_model(other));
+    end
+    reset_errors = 1'b0;
+
+    // configuration resets against a clear in flight: the count is either kept or cleared
+    acted = 0;
+    dropped = 0;
+    for (int trial = 0; trial < 24; trial++) begin
+      index = trial % 3;
+      fill_counts(old);
+      wait_cycles(random_below(6));
+      clear_write(index, ack_at[index]);
+      repeat (trial % 8)
+        @(posedge cfg_clk);
+      cfg_reset(4);
+      settle();
+      reg_read(COUNT_ADDRESS[index], data);
+      if (data == old[index])
+        dropped++;
+      else if (data == 0)
+        acted++;
+      else
+        fail($sformatf("%s read %0h after a configuration reset met its clear, expected %0h or 0",
+                       COUNT_NAME[index], data, old[index]));
+      for (int other = 0; other < 3; other++)
+        if (other != index)
+          read_expect(COUNT_ADDRESS[other], old[other]);
+    end
+    $display("configuration reset against a clear in flight: %0d clears acted, %0d dropped", acted, dropped);
+
+    // the same while ERR_OP counts in every cycle, mostly with the reset right after the acknowledge
+    for (int trial = 0; trial < 22; trial++) begin
+      make_exact();
+      count_events(0, 150);
+      wait_cycles(20 + random_below(6));
+      repeat (trial % 6)
+        @(posedge cfg_clk);
+      clear_write(0, ack_at[0]);
+      repeat ((trial < 18) ? 0 : trial - 17)
+        @(posedge cfg_clk);
+      cfg_reset(4);
+      settle();
+      read_range(0, data);
+    end
+
+    // a clear written during a core reset and met there by a configuration reset, which ends with
+    // the core reset or well after it
+    reset_errors = 1'b1;
+    for (int trial = 0; trial < 2; trial++) begin
+      fill_counts(old);
+      fork
+        core_reset(trial == 0 ? 200 : 90);
+        begin
+          while (!core_closed)
+            @(posedge clk);
+          wait_cycles(20);
+          clear_write(0, ack_at[0]);
+          wait_cycles(10);
+          cfg_reset(trial == 0 ? 4 : 40);
+        end
+      join
+      settle();
+      read_range(0, data);
+      if (data != count_model(0) || data == 0)
+        fail($sformatf("ERR_OP read %0d of %0d, so a clear dropped by a configuration reset during a core reset acted",
+                       data, count_model(0)));
+    end
+    reset_errors = 1'b0;
+    make_exact();
+  endtask
+
   task automatic test_workload();
     steady_knobs();
     for (int tile = 0; tile < 8; tile++)
