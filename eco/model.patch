--- a/tb/kaimai_txs_model.sv
+++ b/tb/kaimai_txs_model.sv
@@ -23,6 +23,7 @@
   localparam bit [11:0] REG_TIMEOUT_COUNT  = 12'h020;
   localparam bit [11:0] REG_CREDIT         = 12'h040;
   localparam bit [11:0] REG_WEIGHT         = 12'h060;
+  localparam int NUM_COUNTERS = 5;
 
   typedef bit [255:0] flit_t;
 
@@ -87,6 +88,15 @@
     return word >= REG_CREDIT && word <= REG_WEIGHT + 12'h01C;
   endfunction
 
+  // event counter of an address in register order from VC_MISMATCH_COUNT, or -1
+  function automatic int counter_index(bit [11:0] addr);
+    bit [11:0] word;
+    word = {addr[11:2], 2'b00};
+    if (word >= REG_VC_MISMATCH && word <= REG_TIMEOUT_COUNT)
+      return int'((word - REG_VC_MISMATCH) >> 2);
+    return -1;
+  endfunction
+
   // WEIGHTED ROUND ROBIN
   class wrr_model;
     int pointer;
@@ -257,6 +267,8 @@
     bit [3:0] mask;
     bit [15:0] timeout;
     int vc_mismatch;
+    int dropped [NUM_COUNTERS];    // events taken away by clears since the core reset
+    int timeouts_read;             // latest TIMEOUT_COUNT reading handed to read()
     credit_model credits;
     wrr_model wrr;
     window_model window;
@@ -275,6 +287,9 @@
       mask = '0;
       timeout = 16'(TIMEOUT_RESET);
       vc_mismatch = 0;
+      foreach (dropped[i])
+        dropped[i] = 0;
+      timeouts_read = 0;
       credits.reset();
       wrr.reset();
       window.reset();
@@ -291,6 +306,37 @@
       return (value > 16'hFFFF) ? 16'hFFFF : 16'(value);
     endfunction
 
+    // COUNTER CLEAR
+    // Timeouts are not modelled, so their total is the latest reading plus what clears took away.
+    function int counter_events(int index);
+      case (index)
+        0: return vc_mismatch;
+        1: return window.ack_ignored;
+        2: return window.nack_ignored;
+        3: return window.nack_replays + timeouts_read + dropped[4];
+        default: return timeouts_read + dropped[4];
+      endcase
+    endfunction
+
+    function bit [15:0] counter_value(int index);
+      return saturate(counter_events(index) - dropped[index]);
+    endfunction
+
+    // a clear at an edge where no event of that counter is in flight
+    function void clear(int index);
+      dropped[index] = counter_events(index);
+      if (index == 4)
+        timeouts_read = 0;
+    endfunction
+
+    // A clear at an edge with an event: value is what the counter would have read after that edge.
+    // It holds below saturation only.
+    function void clear_counted(int index, int value);
+      dropped[index] += value;
+      if (index == 4)
+        timeouts_read -= value;
+    endfunction
+
     // a completed write; the caller checks slverr against reg_mapped
     function void write(bit [11:0] addr, bit [31:0] data);
       bit [11:0] word;
@@ -300,7 +346,9 @@
         REG_SUBLINK_MASK:   mask = data[3:0];
         REG_REPLAY_TIMEOUT: timeout = data[15:0];
         default: begin
-          if (word >= REG_CREDIT && word < REG_WEIGHT) begin
+          if (counter_index(word) >= 0) begin
+            clear(counter_index(word));
+          end else if (word >= REG_CREDIT && word < REG_WEIGHT) begin
             credits.step(int'((word - REG_CREDIT) >> 2), 1, int'(data[9:0]), 0, 0);
           end else if (word >= REG_WEIGHT && word <= REG_WEIGHT + 12'h01C) begin
             wrr.weight[int'((word - REG_WEIGHT) >> 2)] = data[3:0];
@@ -314,16 +362,17 @@
       bit [11:0] word;
       word = {addr[11:2], 2'b00};
       known = 1;
+      timeouts_read = timeouts;
       case (word)
         REG_CTRL:           return {31'b0, link_en};
         REG_SUBLINK_MASK:   return {28'b0, mask};
         REG_REPLAY_TIMEOUT: return {16'b0, timeout};
         REG_STATUS:         return {21'b0, link_en, 1'b0, 9'(window.outstanding())};
-        REG_VC_MISMATCH:    return {16'b0, saturate(vc_mismatch)};
-        REG_ACK_IGNORED:    return {16'b0, saturate(window.ack_ignored)};
-        REG_NACK_IGNORED:   return {16'b0, saturate(window.nack_ignored)};
-        REG_REPLAY_COUNT:   return {16'b0, saturate(window.nack_replays + timeouts)};
-        REG_TIMEOUT_COUNT:  return {16'b0, saturate(timeouts)};
+        REG_VC_MISMATCH,
+        REG_ACK_IGNORED,
+        REG_NACK_IGNORED,
+        REG_REPLAY_COUNT,
+        REG_TIMEOUT_COUNT:  return {16'b0, counter_value(counter_index(word))};
         default: begin
           if (word >= REG_CREDIT && word < REG_WEIGHT) begin
             known = credits.known[int'((word - REG_CREDIT) >> 2)];
