--- a/tb/kaimai_txs_model.sv
+++ b/tb/kaimai_txs_model.sv
@@ -21,6 +21,7 @@
   localparam bit [11:0] REG_NACK_IGNORED   = 12'h018;
   localparam bit [11:0] REG_REPLAY_COUNT   = 12'h01C;
   localparam bit [11:0] REG_TIMEOUT_COUNT  = 12'h020;
+  localparam bit [11:0] REG_SUBLINK_FLITS  = 12'h024;   // one per sublink, to 0x030
   localparam bit [11:0] REG_CREDIT         = 12'h040;
   localparam bit [11:0] REG_WEIGHT         = 12'h060;
   localparam int NUM_COUNTERS = 5;
@@ -83,7 +84,7 @@
   function automatic bit reg_mapped(bit [11:0] addr);
     bit [11:0] word;
     word = {addr[11:2], 2'b00};
-    if (word <= REG_TIMEOUT_COUNT)
+    if (word <= REG_SUBLINK_FLITS + 12'h00C)
       return 1;
     return word >= REG_CREDIT && word <= REG_WEIGHT + 12'h01C;
   endfunction
@@ -97,6 +98,15 @@
     return -1;
   endfunction
 
+  // flit counter of an address in sublink order, or -1
+  function automatic int sublink_index(bit [11:0] addr);
+    bit [11:0] word;
+    word = {addr[11:2], 2'b00};
+    if (word >= REG_SUBLINK_FLITS && word <= REG_SUBLINK_FLITS + 12'h00C)
+      return int'((word - REG_SUBLINK_FLITS) >> 2);
+    return -1;
+  endfunction
+
   // WEIGHTED ROUND ROBIN
   class wrr_model;
     int pointer;
@@ -260,7 +270,8 @@
   // What each reset alone does to the state software can see:
   //   core reset   every register to its reset value, queues, credits, window and tag cleared
   //   tx reset     no register changes; flits in the FIFOs, gearboxes and in flight to them are lost
-  //                and come back by NACK or timeout from the replay buffer
+  //                and come back by NACK or timeout from the replay buffer, so the flit counters
+  //                hold FIFO writes that the receivers never see
   //   presetn      no register changes; an abandoned write lands whole or not at all
   class link_model;
     bit link_en;
@@ -269,6 +280,9 @@
     int vc_mismatch;
     int dropped [NUM_COUNTERS];    // events taken away by clears since the core reset
     int timeouts_read;             // latest TIMEOUT_COUNT reading handed to read()
+    int sublink_flits [NUM_SUBLINK];     // flits seen by each receiver since the core reset
+    int sublink_dropped [NUM_SUBLINK];   // flits taken away by clears
+    bit sublink_known [NUM_SUBLINK];     // no tx reset since the latest clear or core reset
     credit_model credits;
     wrr_model wrr;
     window_model window;
@@ -290,6 +304,11 @@
       foreach (dropped[i])
         dropped[i] = 0;
       timeouts_read = 0;
+      foreach (sublink_flits[k]) begin
+        sublink_flits[k] = 0;
+        sublink_dropped[k] = 0;
+        sublink_known[k] = 1;
+      end
       credits.reset();
       wrr.reset();
       window.reset();
@@ -297,6 +316,8 @@
     endfunction
 
     function void tx_reset();
+      foreach (sublink_known[k])
+        sublink_known[k] = 0;
     endfunction
 
     function void pclk_reset();
@@ -337,6 +358,29 @@
         timeouts_read -= value;
     endfunction
 
+    // SUBLINK FLIT COUNTERS
+    function bit [15:0] sublink_value(int sublink);
+      return saturate(sublink_flits[sublink] - sublink_dropped[sublink]);
+    endfunction
+
+    // a clear with the link quiet, so that every FIFO write has reached its receiver
+    function void sublink_clear(int sublink);
+      sublink_dropped[sublink] = sublink_flits[sublink];
+      sublink_known[sublink] = 1;
+    endfunction
+
+    // a clear during traffic, with the flits seen up to the FIFO write of the clear's edge
+    function void sublink_clear_at(int sublink, int flits);
+      sublink_dropped[sublink] = flits;
+      sublink_known[sublink] = 1;
+    endfunction
+
+    // FIFO writes that a tx reset dropped before their receiver saw them
+    function void sublink_unseen(int sublink, int flits);
+      sublink_flits[sublink] += flits;
+      sublink_known[sublink] = 1;
+    endfunction
+
     // a completed write; the caller checks slverr against reg_mapped
     function void write(bit [11:0] addr, bit [31:0] data);
       bit [11:0] word;
@@ -348,6 +392,8 @@
         default: begin
           if (counter_index(word) >= 0) begin
             clear(counter_index(word));
+          end else if (sublink_index(word) >= 0) begin
+            sublink_clear(sublink_index(word));
           end else if (word >= REG_CREDIT && word < REG_WEIGHT) begin
             credits.step(int'((word - REG_CREDIT) >> 2), 1, int'(data[9:0]), 0, 0);
           end else if (word >= REG_WEIGHT && word <= REG_WEIGHT + 12'h01C) begin
@@ -380,6 +426,10 @@
           end
           if (word >= REG_WEIGHT && word <= REG_WEIGHT + 12'h01C)
             return {28'b0, wrr.weight[int'((word - REG_WEIGHT) >> 2)]};
+          if (sublink_index(word) >= 0) begin
+            known = sublink_known[sublink_index(word)];
+            return {16'b0, sublink_value(sublink_index(word))};
+          end
           return '0;
         end
       endcase
