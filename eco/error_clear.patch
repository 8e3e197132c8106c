diff --git a/rtl/tmu.sv b/rtl/tmu.sv
index 2e924d1..9f8d64f 100644
--- a/rtl/tmu.sv
+++ b/rtl/tmu.sv
@@ -101,6 +101,7 @@ module tmu (
   logic [15:0] error_operation;
   logic [15:0] error_tag;
   logic [15:0] error_repeat;
+  logic [2:0]  error_clear;
 
   tmu_sequencer u_sequencer (
     .clk               (clk),
@@ -127,6 +128,7 @@ module tmu (
     .store_pending     (store_waiting || store_in_flight),
     .writeback_pending (writeback_pending),
     .perform           (perform),
+    .error_clear       (error_clear),
     .error_operation   (error_operation),
     .error_tag         (error_tag),
     .error_repeat      (error_repeat)
@@ -366,6 +368,7 @@ module tmu (
   logic        request;
   logic        acknowledge;
   logic [52:0] hold;
+  logic [2:0]  clear_sent;
 
   tmu_snapshot u_snapshot (
     .clk         (clk),
@@ -374,7 +377,9 @@ module tmu (
     .request     (request),
     .acknowledge (acknowledge),
     .status      ({error_repeat, error_tag, error_operation, entries, enable_seen, entries != 3'd0}),
-    .hold        (hold)
+    .hold        (hold),
+    .clear_sent  (clear_sent),
+    .error_clear (error_clear)
   );
 
   // REGISTER PORT
@@ -395,7 +400,8 @@ module tmu (
     .request     (request),
     .acknowledge (acknowledge),
     .hold        (hold),
-    .core_reset  (core_logic_reset)
+    .core_reset  (core_logic_reset),
+    .clear_sent  (clear_sent)
   );
 
   // Scan chains are stitched after synthesis.
diff --git a/rtl/tmu_registers.sv b/rtl/tmu_registers.sv
index eb46631..ed3e2e8 100644
--- a/rtl/tmu_registers.sv
+++ b/rtl/tmu_registers.sv
@@ -20,7 +20,8 @@ module tmu_registers #(
   output logic        request,
   input  logic        acknowledge,
   input  logic [52:0] hold,
-  input  logic        core_reset
+  input  logic        core_reset,
+  output logic [2:0]  clear_sent
 );
 
   localparam logic [7:0] ADDRESS_MODE       = 8'h00;
@@ -81,12 +82,34 @@ module tmu_registers #(
     end
   end
 
-  // REGISTER ACCESS
-  logic        answer;
-  logic [31:0] read_value;
+  logic answer;
 
   assign answer = reg_req && !reg_ack;
 
+  // ERROR COUNT CLEARS
+  // A clear waits in clear_pending for the next request toggle and then rides that round in clear_sent,
+  // which changes only with the toggle, so the core can take it as held data.
+  logic [2:0] clear_write;
+  logic [2:0] clear_pending;
+
+  assign clear_write = {3{answer && reg_write}} & {reg_addr == ADDRESS_ERR_REPEAT, reg_addr == ADDRESS_ERR_TAG,
+                                                   reg_addr == ADDRESS_ERR_OP};
+
+  always_ff @(posedge cfg_clk) begin
+    if (logic_reset) begin
+      clear_pending <= '0;
+      clear_sent <= '0;
+    end else if (copy) begin
+      clear_pending <= '0;
+      clear_sent <= clear_pending | clear_write;
+    end else begin
+      clear_pending <= clear_pending | clear_write;
+    end
+  end
+
+  // REGISTER ACCESS
+  logic [31:0] read_value;
+
   always_comb begin
     case (reg_addr)
       ADDRESS_MODE:       read_value = {31'd0, mode_enable};
diff --git a/rtl/tmu_sequencer.sv b/rtl/tmu_sequencer.sv
index 5db081f..ee9b914 100644
--- a/rtl/tmu_sequencer.sv
+++ b/rtl/tmu_sequencer.sv
@@ -31,6 +31,7 @@ module tmu_sequencer
 
   output access_t     perform,
 
+  input  logic [2:0]  error_clear,      // ERR_REPEAT, ERR_TAG, ERR_OP
   output logic [15:0] error_operation,
   output logic [15:0] error_tag,
   output logic [15:0] error_repeat
@@ -406,13 +407,20 @@ module tmu_sequencer
       error_tag <= '0;
       error_repeat <= '0;
     end else begin
-      if (illegal_accepted && error_operation != 16'hFFFF) begin
+      // A clear restarts the count from the event of its own cycle, so no event is lost.
+      if (error_clear[0]) begin
+        error_operation <= {15'd0, illegal_accepted};
+      end else if (illegal_accepted && error_operation != 16'hFFFF) begin
         error_operation <= error_operation + 16'd1;
       end
-      if (load_valid && !load_keep && error_tag != 16'hFFFF) begin
+      if (error_clear[1]) begin
+        error_tag <= {15'd0, load_valid && !load_keep};
+      end else if (load_valid && !load_keep && error_tag != 16'hFFFF) begin
         error_tag <= error_tag + 16'd1;
       end
-      if (load_valid && load_repeat && error_repeat != 16'hFFFF) begin
+      if (error_clear[2]) begin
+        error_repeat <= {15'd0, load_valid && load_repeat};
+      end else if (load_valid && load_repeat && error_repeat != 16'hFFFF) begin
         error_repeat <= error_repeat + 16'd1;
       end
     end
diff --git a/rtl/tmu_snapshot.sv b/rtl/tmu_snapshot.sv
index e584254..08b3017 100644
--- a/rtl/tmu_snapshot.sv
+++ b/rtl/tmu_snapshot.sv
@@ -6,7 +6,9 @@ module tmu_snapshot (
   input  logic        request,
   output logic        acknowledge,
   input  logic [52:0] status,
-  output logic [52:0] hold
+  output logic [52:0] hold,
+  input  logic [2:0]  clear_sent,
+  output logic [2:0]  error_clear
 );
 
   logic request_seen;
@@ -45,4 +47,24 @@ module tmu_snapshot (
     end
   end
 
+  // ERROR COUNT CLEARS
+  // The clear bits change only with the request toggle, so they are taken with the hold register and
+  // applied in the cycle after the capture.
+  logic [2:0] clear_taken;
+  logic       captured;
+
+  always_ff @(posedge hold_clock) begin
+    if (logic_reset) begin
+      clear_taken <= '0;
+    end else begin
+      clear_taken <= clear_sent;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    captured <= capture && !logic_reset;
+  end
+
+  assign error_clear = captured ? clear_taken : 3'b000;
+
 endmodule
