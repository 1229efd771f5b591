diff --git a/rtl/kaimai_txs.v b/rtl/kaimai_txs.v
index 37baf39..cfedbaf 100644
--- a/rtl/kaimai_txs.v
+++ b/rtl/kaimai_txs.v
@@ -101,6 +101,7 @@ module kaimai_txs #(
   wire [15:0] cnt_nack_ignored;
   wire [15:0] cnt_replay;
   wire [15:0] cnt_timeout;
+  wire [4:0]  cnt_clear;
 
   // GRANT AND REPLAY
   wire         grant_valid;
@@ -153,6 +154,7 @@ module kaimai_txs #(
     .q_wdata         (q_wdata),
     .q_re            (q_re),
     .q_raddr         (q_raddr),
+    .cnt_clear       (cnt_clear[0]),
     .cnt_vc_mismatch (cnt_vc_mismatch)
   );
 
@@ -225,6 +227,7 @@ module kaimai_txs #(
     .rd_data          (rep_rd_data),
     .stat_outstanding (stat_outstanding),
     .stat_replay      (stat_replay),
+    .cnt_clear        (cnt_clear[4:1]),
     .cnt_ack_ignored  (cnt_ack_ignored),
     .cnt_nack_ignored (cnt_nack_ignored),
     .cnt_replay       (cnt_replay),
@@ -398,6 +401,7 @@ module kaimai_txs #(
     .cnt_nack_ignored (cnt_nack_ignored),
     .cnt_replay       (cnt_replay),
     .cnt_timeout      (cnt_timeout),
+    .cnt_clear        (cnt_clear),
     .cfg_link_en      (cfg_link_en),
     .cfg_mask         (cfg_mask),
     .cfg_timeout      (cfg_timeout),
diff --git a/rtl/txs_apb_regs.v b/rtl/txs_apb_regs.v
index 2827952..b4927bf 100644
--- a/rtl/txs_apb_regs.v
+++ b/rtl/txs_apb_regs.v
@@ -25,6 +25,7 @@ module txs_apb_regs (
   input  wire [15:0] cnt_nack_ignored,
   input  wire [15:0] cnt_replay,
   input  wire [15:0] cnt_timeout,
+  output wire [4:0]  cnt_clear,
 
   output reg         cfg_link_en,
   output reg  [3:0]  cfg_mask,
@@ -150,6 +151,17 @@ module txs_apb_regs (
   assign index_valid  = (access_index < 10'd9) | is_credit | is_weight;
   assign write_strobe = perform & access_write & core_ready & index_valid;
 
+  // COUNTER CLEAR
+  // A write to one of the five event counters (0x010 to 0x020) clears it at
+  // the edge of the write, ahead of an event at that edge.
+  genvar counter;
+
+  generate
+    for (counter = 0; counter < 5; counter = counter + 1) begin : g_clear
+      assign cnt_clear[counter] = write_strobe & (access_index == 10'd4 + counter);
+    end
+  endgenerate
+
   // REGISTER FILE
   wire    regfile_clk;
   integer vc;
diff --git a/rtl/txs_ingress.v b/rtl/txs_ingress.v
index efc939d..d6c5ae6 100644
--- a/rtl/txs_ingress.v
+++ b/rtl/txs_ingress.v
@@ -22,6 +22,7 @@ module txs_ingress (
   output wire         q_re,
   output wire [6:0]   q_raddr,
 
+  input  wire         cnt_clear,
   output reg  [15:0]  cnt_vc_mismatch
 );
 
@@ -131,6 +132,8 @@ module txs_ingress (
   always @(posedge clk) begin
     if (!rst_n) begin
       cnt_vc_mismatch <= 16'd0;
+    end else if (cnt_clear) begin
+      cnt_vc_mismatch <= 16'd0;
     end else if (mismatch && (cnt_vc_mismatch != 16'hFFFF)) begin
       cnt_vc_mismatch <= cnt_vc_mismatch + 16'd1;
     end
diff --git a/rtl/txs_replay.v b/rtl/txs_replay.v
index 7bd3a02..225afda 100644
--- a/rtl/txs_replay.v
+++ b/rtl/txs_replay.v
@@ -27,6 +27,7 @@ module txs_replay (
   output wire [255:0] rd_data,
   output wire [8:0]   stat_outstanding,
   output wire         stat_replay,
+  input  wire [3:0]   cnt_clear,    // ack ignored, nack ignored, replay, timeout
   output reg  [15:0]  cnt_ack_ignored,
   output reg  [15:0]  cnt_nack_ignored,
   output reg  [15:0]  cnt_replay,
@@ -206,16 +207,24 @@ module txs_replay (
       cnt_replay <= 16'd0;
       cnt_timeout <= 16'd0;
     end else begin
-      if (ack_ignored && cnt_ack_ignored != 16'hFFFF) begin
+      if (cnt_clear[0]) begin
+        cnt_ack_ignored <= 16'd0;
+      end else if (ack_ignored && cnt_ack_ignored != 16'hFFFF) begin
         cnt_ack_ignored <= cnt_ack_ignored + 16'd1;
       end
-      if (nack_ignored && cnt_nack_ignored != 16'hFFFF) begin
+      if (cnt_clear[1]) begin
+        cnt_nack_ignored <= 16'd0;
+      end else if (nack_ignored && cnt_nack_ignored != 16'hFFFF) begin
         cnt_nack_ignored <= cnt_nack_ignored + 16'd1;
       end
-      if (start && cnt_replay != 16'hFFFF) begin
+      if (cnt_clear[2]) begin
+        cnt_replay <= 16'd0;
+      end else if (start && cnt_replay != 16'hFFFF) begin
         cnt_replay <= cnt_replay + 16'd1;
       end
-      if (timeout_start && cnt_timeout != 16'hFFFF) begin
+      if (cnt_clear[3]) begin
+        cnt_timeout <= 16'd0;
+      end else if (timeout_start && cnt_timeout != 16'hFFFF) begin
         cnt_timeout <= cnt_timeout + 16'd1;
       end
     end
