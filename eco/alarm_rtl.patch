# ==========================================================================
# alarm_rtl.patch : alarm ECO change to the RTL
# ==========================================================================

diff -ruN a/rtl/xde.sv b/rtl/xde.sv
--- a/rtl/xde.sv
+++ b/rtl/xde.sv
@@ -84,11 +84,14 @@
   logic commit_event;
   logic key_fall;
   logic discard_event;
+  logic alarm_event;
   logic abort_event;
   logic mac_clear;
 
+  // The alarm aborts the lines in flight and clears the MAC, but keeps the
+  // keys and keystream, so it is not a discard.
   assign discard_event = commit_event | key_fall | secret_clear;
-  assign abort_event   = discard_event;
+  assign abort_event   = discard_event | alarm_event;
   assign mac_clear     = abort_event;
 
   // --------------------------------------------------------------------------
@@ -211,6 +214,7 @@
     .line_ok      (line_ok),
     .line_err     (line_err),
     .tag_read     (tag_read),
+    .alarm_event  (alarm_event),
     .prefetch_en  (prefetch_en),
     .data_base    (data_base),
     .tag_base     (tag_base),
@@ -260,6 +264,7 @@
     .discard_event    (discard_event),
     .abort_event      (abort_event),
     .alarm            (alarm),
+    .alarm_event      (alarm_event),
     .sweeping         (sweeping),
     .key_held         (key_held),
     .k1_ready         (k1_ready),
diff -ruN a/rtl/xde_fetch.sv b/rtl/xde_fetch.sv
--- a/rtl/xde_fetch.sv
+++ b/rtl/xde_fetch.sv
@@ -17,6 +17,7 @@
   input  logic               discard_event,
   input  logic               abort_event,
   input  logic               alarm,
+  output logic               alarm_event,
   input  logic               sweeping,
 
   input  logic               key_held,
@@ -298,7 +299,8 @@
   assign lq_pop    = burst_end && head_data;
   assign lqh       = lq_head_q;
 
-  assign tag_word  = word_fire && cq_some && !head_data && !cq_discard_q[cq_head_q] && !kill;
+  // The tag fill runs on through an alarm, so only a discard drops its words.
+  assign tag_word  = word_fire && cq_some && !head_data && !cq_discard_q[cq_head_q] && !discard_event;
   assign data_word = word_fire && cq_some && head_data && !lq_discard_q[lqh] && !kill;
 
   assign fill_word_valid = tag_word;
@@ -588,7 +590,7 @@
         job_demand_q <= 1'b1;
         job_req_q    <= svc_idx;
       end
-      if (abandon) begin
+      if (abandon || kill) begin
         job_abandon_q <= 1'b1;
         pf_want_q     <= 1'b0;
       end
@@ -696,7 +698,7 @@
       cq_count_q <= cq_count_d;
       if (cmd_push) begin
         cq_data_q[cq_head_q + cq_count_q[1:0]]    <= cmd_data_q;
-        cq_discard_q[cq_head_q + cq_count_q[1:0]] <= cmd_discard_q || kill;
+        cq_discard_q[cq_head_q + cq_count_q[1:0]] <= cmd_discard_q || discard_event;
       end
       if (burst_end) begin
         word_count_q <= 3'd0;
@@ -771,6 +773,9 @@
             rq_fail_q[i] <= 1'b1;
           end
         end
+        if (cmd_valid_q && cmd_data_q && !cmd_fire) begin
+          cmd_discard_q <= 1'b1;
+        end
       end
       if (discard_event) begin
         job_state_q <= J_IDLE;
@@ -783,6 +788,7 @@
     end
   end
 
+  assign alarm_event      = alarm_q;
   assign refill_req_ready = req_ready_q;
   assign flash_rd_ready   = rd_ready_q;
   assign busy             = |rq_valid_q;
diff -ruN a/rtl/xde_regs.sv b/rtl/xde_regs.sv
--- a/rtl/xde_regs.sv
+++ b/rtl/xde_regs.sv
@@ -27,6 +27,7 @@
   input  logic        line_ok,
   input  logic        line_err,
   input  logic        tag_read,
+  input  logic        alarm_event,
 
   output logic        prefetch_en,
   output logic [26:0] data_base,
@@ -114,6 +115,7 @@
   assign ack_error  = ack_error_q;
 
   logic write_ctrl;
+  logic write_status;
   logic write_commit;
   logic write_data_base;
   logic write_tag_base;
@@ -121,6 +123,7 @@
   logic write_nonce_hi;
 
   assign write_ctrl      = perform && req_write && req_index == REG_CTRL;
+  assign write_status    = perform && req_write && req_index == REG_STATUS;
   assign write_commit    = perform && req_write && req_index == REG_COMMIT && req_wdata[0];
   assign write_data_base = perform && req_write && req_index == REG_DATA_BASE;
   assign write_tag_base  = perform && req_write && req_index == REG_TAG_BASE;
@@ -128,21 +131,29 @@
   assign write_nonce_hi  = perform && req_write && req_index == REG_NONCE_HI;
 
   // --------------------------------------------------------------------------
-  // Control and commit
+  // Control, commit and sticky alarm
   // --------------------------------------------------------------------------
 
   logic prefetch_en_q;
   logic commit_q;
+  logic alarm_sticky_q;
 
+  // An alarm in the cycle of a clearing write wins, so no alarm is lost.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      prefetch_en_q <= 1'b1;
-      commit_q      <= 1'b0;
+      prefetch_en_q  <= 1'b1;
+      commit_q       <= 1'b0;
+      alarm_sticky_q <= 1'b0;
     end else begin
       if (write_ctrl) begin
         prefetch_en_q <= req_wdata[0];
       end
       commit_q <= write_commit;
+      if (alarm_event) begin
+        alarm_sticky_q <= 1'b1;
+      end else if (write_status && req_wdata[8]) begin
+        alarm_sticky_q <= 1'b0;
+      end
     end
   end
 
@@ -308,9 +319,8 @@
   // Read mux
   // --------------------------------------------------------------------------
 
-  // Bit 8 of STATUS is held for the sticky alarm and reads 0 here.
   logic [31:0] status_value;
-  assign status_value = {28'h0, busy, clearing, k1_ready, key_held};
+  assign status_value = {23'h0, alarm_sticky_q, 4'h0, busy, clearing, k1_ready, key_held};
 
   always_comb begin
     mapped     = 1'b1;
