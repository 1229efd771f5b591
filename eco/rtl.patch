diff --git a/rtl/kaimai_txs.v b/rtl/kaimai_txs.v
index cfedbaf..3d0f7a7 100644
--- a/rtl/kaimai_txs.v
+++ b/rtl/kaimai_txs.v
@@ -102,6 +102,7 @@ module kaimai_txs #(
   wire [15:0] cnt_replay;
   wire [15:0] cnt_timeout;
   wire [4:0]  cnt_clear;
+  wire [3:0]  flit_event;
 
   // GRANT AND REPLAY
   wire         grant_valid;
@@ -126,6 +127,9 @@ module kaimai_txs #(
   wire [3:0]   fifo_free;
   wire [3:0]   fifo_wr_rst;
 
+  assign flit_event = {4{fifo_wr_valid}} & {fifo_wr_sublink == 2'd3, fifo_wr_sublink == 2'd2,
+                                            fifo_wr_sublink == 2'd1, fifo_wr_sublink == 2'd0};
+
   // INGRESS AND VC QUEUES
   wire         enq_valid;
   wire [2:0]   enq_vc;
@@ -402,6 +406,7 @@ module kaimai_txs #(
     .cnt_replay       (cnt_replay),
     .cnt_timeout      (cnt_timeout),
     .cnt_clear        (cnt_clear),
+    .flit_event       (flit_event),
     .cfg_link_en      (cfg_link_en),
     .cfg_mask         (cfg_mask),
     .cfg_timeout      (cfg_timeout),
diff --git a/rtl/txs_apb_regs.v b/rtl/txs_apb_regs.v
index b4927bf..f9995de 100644
--- a/rtl/txs_apb_regs.v
+++ b/rtl/txs_apb_regs.v
@@ -26,6 +26,7 @@ module txs_apb_regs (
   input  wire [15:0] cnt_replay,
   input  wire [15:0] cnt_timeout,
   output wire [4:0]  cnt_clear,
+  input  wire [3:0]  flit_event,
 
   output reg         cfg_link_en,
   output reg  [3:0]  cfg_mask,
@@ -148,7 +149,7 @@ module txs_apb_regs (
   assign core_ready   = rst_n & rst_early_n;
   assign is_credit    = (access_index[9:3] == 7'd2);
   assign is_weight    = (access_index[9:3] == 7'd3);
-  assign index_valid  = (access_index < 10'd9) | is_credit | is_weight;
+  assign index_valid  = (access_index < 10'd13) | is_credit | is_weight;
   assign write_strobe = perform & access_write & core_ready & index_valid;
 
   // COUNTER CLEAR
@@ -162,6 +163,37 @@ module txs_apb_regs (
     end
   endgenerate
 
+  // SUBLINK FLIT COUNTERS
+  // Indexes 9 to 12 (0x024 to 0x030). Each counter has its own clock gate,
+  // and a write clears it ahead of an event at the same edge.
+  reg  [63:0] sublink_flits;
+  wire [3:0]  flits_clear;
+  wire [3:0]  flits_clk;
+  genvar      sublink;
+
+  generate
+    for (sublink = 0; sublink < 4; sublink = sublink + 1) begin : g_flits
+      assign flits_clear[sublink] = write_strobe & (access_index == 10'd9 + sublink);
+
+      txs_clock_gate u_flits_gate (
+        .clk     (clk),
+        .enable  (flit_event[sublink] | flits_clear[sublink] | ~rst_n),
+        .scan_en (scan_en),
+        .gclk    (flits_clk[sublink])
+      );
+
+      always @(posedge flits_clk[sublink]) begin
+        if (!rst_n) begin
+          sublink_flits[16*sublink +: 16] <= 16'd0;
+        end else if (flits_clear[sublink]) begin
+          sublink_flits[16*sublink +: 16] <= 16'd0;
+        end else if (flit_event[sublink] && (sublink_flits[16*sublink +: 16] != 16'hFFFF)) begin
+          sublink_flits[16*sublink +: 16] <= sublink_flits[16*sublink +: 16] + 16'd1;
+        end
+      end
+    end
+  endgenerate
+
   // REGISTER FILE
   wire    regfile_clk;
   integer vc;
@@ -224,6 +256,10 @@ module txs_apb_regs (
       10'd6:   read_value = {16'd0, cnt_nack_ignored};
       10'd7:   read_value = {16'd0, cnt_replay};
       10'd8:   read_value = {16'd0, cnt_timeout};
+      10'd9:   read_value = {16'd0, sublink_flits[15:0]};
+      10'd10:  read_value = {16'd0, sublink_flits[31:16]};
+      10'd11:  read_value = {16'd0, sublink_flits[47:32]};
+      10'd12:  read_value = {16'd0, sublink_flits[63:48]};
       default: read_value = 32'd0;
     endcase
     if (is_credit) begin
