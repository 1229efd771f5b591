--- a/tb/kaimai_txs_tb.sv
+++ b/tb/kaimai_txs_tb.sv
@@ -250,6 +250,11 @@
   bit sublink_quiet [NUM_SUBLINK];
   int partial_discards = 0;
 
+  // FLIT TRAIN
+  bit train_record = 0;
+  int train_sublink = 0;
+  longint train_arrivals [$];      // core_cycle of each flit seen on the open sublink
+
   // APB IDLE BUS
   bit apb_noise = 0;
 
@@ -765,6 +770,10 @@
           arrivals[k].push_back(arrival);
           flits_seen++;
           flits_seen_sublink[k]++;
+          if (!rx_flush)
+            model.sublink_flits[k]++;
+          if (train_record && k == train_sublink)
+            train_arrivals.push_back(core_cycle);
           beat_count[k] = 0;
         end
       end else if (beat_count[k] != 0) begin
@@ -894,6 +903,27 @@
       reg_expect(REG_WEIGHT + 12'(4 * v), model.read(REG_WEIGHT + 12'(4 * v), timeouts, known),
                  $sformatf("WEIGHT[%0d]", v));
     end
+    for (int k = 0; k < NUM_SUBLINK; k++) begin
+      expected = model.read(REG_SUBLINK_FLITS + 12'(4 * k), timeouts, known);
+      if (known && quiet)
+        reg_expect(REG_SUBLINK_FLITS + 12'(4 * k), expected, $sformatf("SUBLINK_FLITS[%0d]", k));
+    end
+  endtask
+
+  // SUBLINK FLIT COUNTERS
+  function bit [11:0] flits_addr(int sublink);
+    return REG_SUBLINK_FLITS + 12'(4 * sublink);
+  endfunction
+
+  // with the link quiet, so that every FIFO write has reached its receiver
+  task automatic expect_sublink_flits(input string what);
+    for (int k = 0; k < NUM_SUBLINK; k++)
+      reg_expect(flits_addr(k), {16'b0, model.sublink_value(k)}, $sformatf("SUBLINK_FLITS[%0d] %s", k, what));
+  endtask
+
+  task automatic clear_sublink_flits();
+    for (int k = 0; k < NUM_SUBLINK; k++)
+      reg_write(flits_addr(k), rand32());
   endtask
 
   task automatic read_timeouts(output int timeouts);
@@ -1584,6 +1614,7 @@
     longint fresh_start;
     longint start;
     bit [31:0] data;
+    real saved_tx_ns;
 
     power_on();
     rx_auto_ack = 0;
@@ -1678,6 +1709,27 @@
     backlog();
     wait_core(1200);
     drain(4000, "wraps");
+
+    // At 1.28 ns the four sublinks carry fewer flits than core_clk can grant, so the grants into
+    // the limit above have gaps. A faster tx_clk lets them run back to back up to the last one.
+    step("grants back to back into the limit stop at exactly the window");
+    saved_tx_ns = tx_ns;
+    tx_ns = 0.68 * core_ns;
+    wait_core(20);
+    rx_auto_ack = 0;
+    fresh_start = fresh_arrivals;
+    backlog();
+    wait_core(400);
+    wait_silent(200, 2000);
+    if (fresh_arrivals - fresh_start != WINDOW_MAX)
+      report_error($sformatf("%0d flits granted back to back with no acknowledgment, expected %0d",
+                             fresh_arrivals - fresh_start, WINDOW_MAX));
+    reg_expect(REG_STATUS, {21'b0, 1'b1, 1'b0, 9'(WINDOW_MAX)}, "STATUS after grants back to back into the limit");
+    fab_enable = 0;
+    rx_command(1, 8'(model.window.newest), 0, 0);
+    rx_auto_ack = 1;
+    drain(4000, "window limit");
+    tx_ns = saved_tx_ns;
     final_checks(0);
   endtask
 
@@ -1688,6 +1740,9 @@
     longint start;
     bit [31:0] status;
     int base_count [NUM_SUBLINK];
+    int order [NUM_SUBLINK];
+    int pick;
+    int swap;
 
     power_on();
     link_bringup(64, unit_weights, 16'(TIMEOUT_RESET), 4'h0);
@@ -1696,6 +1751,7 @@
     stripe_exact = 1;
     foreach (masks[i]) begin
       drain(2000, "mask step");
+      expect_sublink_flits($sformatf("before mask %h", masks[i]));
       reg_write(REG_SUBLINK_MASK, {28'b0, masks[i]});
       for (int k = 0; k < NUM_SUBLINK; k++)
         sublink_quiet[k] = masks[i][k];
@@ -1706,6 +1762,24 @@
     for (int k = 0; k < NUM_SUBLINK; k++)
       sublink_quiet[k] = 0;
 
+    step("each flit counter cleared alone, then the four count on");
+    drain(2000, "light load");
+    foreach (order[k])
+      order[k] = k;
+    for (int k = NUM_SUBLINK - 1; k > 0; k--) begin
+      pick = rand_range(0, k);
+      swap = order[k];
+      order[k] = order[pick];
+      order[pick] = swap;
+    end
+    foreach (order[i]) begin
+      reg_write(flits_addr(order[i]), rand32());
+      expect_sublink_flits($sformatf("after the clear of SUBLINK_FLITS[%0d]", order[i]));
+      send_flits(rand_range(5, 12), 3);
+      drain(2000, "flits after a clear");
+      expect_sublink_flits($sformatf("after flits that follow the clear of SUBLINK_FLITS[%0d]", order[i]));
+    end
+
     step("masking a busy sublink: what it holds drains, then it stays idle");
     backlog();
     wait_core(800);
@@ -1730,9 +1804,11 @@
     for (int k = 0; k < NUM_SUBLINK; k++)
       sublink_quiet[k] = 1;
     wait_silent(50, 500);
+    expect_sublink_flits("with every sublink masked");
     start = core_cycle;
     rx_command(0, 0, 1, 8'(model.window.base));
     wait_core(400);
+    expect_sublink_flits("after a NACK with every sublink masked");
     if (fab_ready != 8'h00)
       report_error($sformatf("fab_ready %02h with every queue full and every sublink masked", fab_ready));
     if (last_arrival_cycle > start)
@@ -1760,6 +1836,8 @@
     bit slverr;
     bit done;
     bit [3:0] weight [NUM_VC];
+    int dropped;
+    int dropped_total;
 
     power_on();
     weight = unit_weights;
@@ -1811,16 +1889,50 @@
       model.write(REG_REPLAY_TIMEOUT, 500);
     check_registers(0);
 
+    step("flit counters cleared after the tx resets count again, and a pclk reset leaves them");
+    drain(4000, "flit counters");
+    clear_sublink_flits();
+    send_flits(40, 2);
+    drain(2000, "flits before the pclk reset");
+    expect_sublink_flits("after 40 flits");
+    pclk_reset_pulse(40.0);
+    expect_sublink_flits("after a pclk reset");
+
     step("tx reset at each offset from a single flit's grant");
     drain(4000, "count_before offsets");
     reg_write(REG_REPLAY_TIMEOUT, 150);
+    dropped_total = 0;
     for (int offset = 0; offset < 14; offset++) begin
       send_flits(1, 0);
       while (core_cycle < last_accept_cycle + offset)
         @(posedge core_clk);
       tx_reset_pulse(20.0);
       drain(1500, $sformatf("tx reset %0d cycles after the transfer", offset));
+      expect_flits_after_tx_reset($sformatf("tx reset %0d cycles after the transfer", offset), 150, dropped);
+      dropped_total += dropped;
     end
+    $display("first copies dropped by a tx reset after the transfer: %0d of 14", dropped_total);
+
+    // The grant comes just before the synchronized reset closes the sublinks, so its FIFO write
+    // lands in the write hold, where it is dropped and still counted.
+    step("tx reset just ahead of a single flit's grant");
+    dropped_total = 0;
+    for (int delay = 0; delay < 8; delay++) begin
+      fork
+        tx_reset_pulse(20.0);
+        begin
+          wait (tx_rst_n === 1'b0);
+          repeat (delay) @(posedge core_clk);
+          send_flits(1, 0);
+        end
+      join
+      drain(1500, $sformatf("tx reset %0d cycles before the transfer", delay));
+      expect_flits_after_tx_reset($sformatf("tx reset %0d cycles before the transfer", delay), 150, dropped);
+      dropped_total += dropped;
+    end
+    $display("first copies dropped by a tx reset before the transfer: %0d of 8", dropped_total);
+    if (dropped_total == 0)
+      report_error("no tx reset ahead of a grant dropped the first copy; the step misses the write hold");
 
     step("link load returns");
     reg_write(REG_REPLAY_TIMEOUT, 400);
@@ -1834,6 +1946,28 @@
     final_checks(0);
   endtask
 
+  // A tx reset can drop the first copy of a flit after its FIFO write, which the counters keep.
+  // The copy was dropped when the flit first arrives later than half the replay timeout, because
+  // only a timeout replay brings it then.
+  task automatic expect_flits_after_tx_reset(input string what, input int timeout, output int dropped);
+    bit [31:0] data;
+    int unseen;
+    dropped = (last_fresh_cycle - last_accept_cycle > timeout / 2) ? 1 : 0;
+    unseen = 0;
+    for (int k = 0; k < NUM_SUBLINK; k++) begin
+      reg_read(flits_addr(k), data);
+      if (int'(data) < int'(model.sublink_value(k))) begin
+        report_error($sformatf("%s: SUBLINK_FLITS[%0d] reads %0d, below the %0d flits seen",
+                               what, k, data, model.sublink_value(k)));
+      end else begin
+        unseen += int'(data) - int'(model.sublink_value(k));
+        model.sublink_unseen(k, int'(data) - int'(model.sublink_value(k)));
+      end
+    end
+    if (unseen != dropped)
+      report_error($sformatf("%s: %0d FIFO writes never seen, expected %0d", what, unseen, dropped));
+  endtask
+
   // TEST: MINIMUM RESETS
   task automatic test_reset_min();
     bit [31:0] data;
@@ -1932,7 +2066,7 @@
 
   // TEST: APB
   task automatic test_apb();
-    bit [11:0] unmapped [8] = '{12'h024, 12'h028, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'hFFC};
+    bit [11:0] unmapped [8] = '{12'h034, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'hFFC};
     bit [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
     bit [31:0] data;
     bit [31:0] old_timeout;
@@ -2046,7 +2180,7 @@
         2: addr = REG_REPLAY_TIMEOUT;
         3, 4: addr = REG_CREDIT + 12'(4 * rand_range(0, 7));
         5, 6: addr = REG_WEIGHT + 12'(4 * rand_range(0, 7));
-        7: addr = 12'(4 * rand_range(3, 8));
+        7: addr = 12'(4 * rand_range(3, 12));
         8: addr = unmapped[rand_range(0, 7)];
         default: addr = 12'(rand32());
       endcase
@@ -2284,14 +2418,159 @@
     check_registers(1);
   endtask
 
+  // FLIT TRAIN
+  // Three sublinks are masked and tx_clk runs at exactly four times core_clk, the most that the
+  // free-slot pulse allows. The FIFO reservations still let the open sublink take only about 7
+  // flits in 9 cycles, so the edges with a FIFO write are found from the arrival times. At that
+  // ratio an access and a flit's way to its receiver take fixed numbers of edges, so every timed
+  // read must agree with one offset from its request to the arrivals.
+  longint train_request [$];
+  longint train_clear [$];         // request of the clear before each read, or -1
+  int train_value [$];
+
+  // arrivals on the open sublink up to a cycle
+  function int train_count(longint cycle);
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = train_arrivals.size();
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if (train_arrivals[middle] <= cycle)
+        low = middle + 1;
+      else
+        high = middle;
+    end
+    return low;
+  endfunction
+
+  // A read returns the writes before its edge, and a clear drops the write at its own edge.
+  function int train_expect(int index, int offset, int start_value);
+    int value;
+    if (train_clear[index] < 0)
+      value = start_value + train_count(train_request[index] + offset);
+    else
+      value = train_count(train_request[index] + offset) - train_count(train_clear[index] + offset + 1);
+    return (value > 16'hFFFF) ? 16'hFFFF : value;
+  endfunction
+
+  task automatic train_read(input longint clear_request);
+    bit [31:0] data;
+    longint request;
+    timed_access(0, flits_addr(train_sublink), 0, data, request);
+    train_request.push_back(request);
+    train_clear.push_back(clear_request);
+    train_value.push_back(int'(data));
+  endtask
+
+  task automatic flit_train();
+    int start_value;
+    int start_flits;
+    real saved_tx_ns;
+    bit [3:0] saved_mask;
+    bit [31:0] ignored;
+    longint clear_request;
+    longint start;
+    longint clears [$];
+    int target;
+    int offset;
+    int agreeing;
+    int hits;
+    bit agree;
+
+    drain(2000, "before the flit train");
+    clears.delete();
+    train_sublink = rand_range(0, NUM_SUBLINK - 1);
+    start_value = int'(model.sublink_value(train_sublink));
+    start_flits = model.sublink_flits[train_sublink];
+    saved_mask = model.mask;
+    reg_write(REG_SUBLINK_MASK, 32'(4'hF ^ (4'h1 << train_sublink)));
+    for (int k = 0; k < NUM_SUBLINK; k++)
+      sublink_quiet[k] = (k != train_sublink);
+    saved_tx_ns = tx_ns;
+    tx_ns = core_ns / 4.0;
+    wait_core(20);
+    train_arrivals.delete();
+    train_request.delete();
+    train_clear.delete();
+    train_value.delete();
+    train_record = 1;
+    backlog();
+    wait_core(100);
+
+    clear_request = -1;
+    for (int round = 0; round < 4; round++) begin
+      train_read(clear_request);
+      timed_access(1, flits_addr(train_sublink), rand32(), ignored, clear_request);
+      clears.push_back(clear_request);
+      train_read(clear_request);
+    end
+
+    target = train_count(clear_request + 100) + 65535 + 40;
+    start = core_cycle;
+    while (train_arrivals.size() < target && core_cycle - start < 2 * target)
+      @(posedge core_clk);
+    train_read(clear_request);
+    if (train_value[train_value.size() - 1] != 16'hFFFF)
+      report_error($sformatf("SUBLINK_FLITS[%0d] reads %04h after more than 65535 flits",
+                             train_sublink, train_value[train_value.size() - 1]));
+    timed_access(1, flits_addr(train_sublink), rand32(), ignored, clear_request);
+    clears.push_back(clear_request);
+    train_read(clear_request);
+    wait_core(40);
+    if (train_arrivals.size() == 0 || train_arrivals[train_arrivals.size() - 1] < core_cycle - 10)
+      report_error($sformatf("flit train on sublink %0d ended before the last read", train_sublink));
+    fab_enable = 0;
+    wait_silent(60, 2000);
+    train_record = 0;
+
+    agreeing = 0;
+    for (int candidate = 0; candidate <= 60; candidate++) begin
+      agree = 1;
+      foreach (train_value[i])
+        if (train_expect(i, candidate, start_value) != train_value[i])
+          agree = 0;
+      if (agree) begin
+        if (agreeing == 0)
+          offset = candidate;
+        agreeing++;
+      end
+    end
+    if (agreeing == 0) begin
+      report_error($sformatf("no offset from request to arrival explains the %0d reads of SUBLINK_FLITS[%0d]",
+                             train_value.size(), train_sublink));
+      foreach (train_value[i])
+        $display("- read %0d: request %0d, clear %0d, value %0d", i, train_request[i], train_clear[i], train_value[i]);
+    end else begin
+      hits = 0;
+      foreach (clears[i])
+        if (train_count(clears[i] + offset + 1) != train_count(clears[i] + offset))
+          hits++;
+      $display("flit train on sublink %0d: %0d flits in %0d cycles, %0d reads agree with offset %0d (%0d offsets agree), %0d of %0d clears at an edge with a FIFO write",
+               train_sublink, train_arrivals.size(), train_arrivals[train_arrivals.size() - 1] - train_arrivals[0] + 1,
+               train_value.size(), offset, agreeing, hits, clears.size());
+      if (hits == 0)
+        report_error("no clear of the flit train met a FIFO write at its edge");
+      model.sublink_clear_at(train_sublink, start_flits + train_count(clear_request + offset + 1));
+    end
+    tx_ns = saved_tx_ns;
+    for (int k = 0; k < NUM_SUBLINK; k++)
+      sublink_quiet[k] = 0;
+    reg_write(REG_SUBLINK_MASK, 32'(saved_mask));
+    drain(4000, "flit train");
+    check_registers(1);
+  endtask
+
   task automatic test_counter_clear();
     int order [NUM_COUNTERS];
+    int sublink_order [NUM_SUBLINK];
     int pick;
     int swap;
     bit [31:0] data;
     bit slverr;
     bit done;
-    bit [11:0] unmapped [4] = '{12'h024, 12'h03C, 12'h080, 12'hFFC};
+    bit [11:0] unmapped [4] = '{12'h034, 12'h03C, 12'h080, 12'hFFC};
 
     power_on();
     link_bringup(255, unit_weights, 16'h0000, 4'h0);
@@ -2317,6 +2596,27 @@
       check_registers(1);
     end
 
+    step("each flit counter cleared alone in random order");
+    send_flits(rand_range(20, 40), 1);
+    drain(2000, "flits to count");
+    check_registers(1);
+    foreach (sublink_order[i])
+      sublink_order[i] = i;
+    for (int i = NUM_SUBLINK - 1; i > 0; i--) begin
+      pick = rand_range(0, i);
+      swap = sublink_order[i];
+      sublink_order[i] = sublink_order[pick];
+      sublink_order[pick] = swap;
+    end
+    foreach (sublink_order[i]) begin
+      reg_read(flits_addr(sublink_order[i]), data);
+      if (data == 0)
+        report_error($sformatf("SUBLINK_FLITS[%0d] has not counted before its clear", sublink_order[i]));
+      reg_write(flits_addr(sublink_order[i]), rand32());
+      reg_expect(flits_addr(sublink_order[i]), 0, $sformatf("SUBLINK_FLITS[%0d] after its clear", sublink_order[i]));
+      check_registers(1);
+    end
+
     step("counting again after the clear");
     for (int i = 0; i < NUM_COUNTERS; i++)
       count_events(i, rand_range(2, 9));
@@ -2355,6 +2655,9 @@
     count_events(1, 3);
     check_registers(1);
 
+    step("a flit counter cleared at edges with a FIFO write, saturated, and cleared again");
+    flit_train();
+
     step("writes while the core domain is in reset end with an error");
     fork
       core_reset_pulse(real'(8 * NUM_COUNTERS + 4) * pclk_ns);
@@ -2373,6 +2676,32 @@
     for (int i = 0; i < NUM_COUNTERS; i++)
       count_events(i, rand_range(2, 9));
     check_registers(1);
+
+    step("accesses to the flit counters during a core reset end with an error and clear nothing");
+    send_flits(40, 1);
+    drain(2000, "flits before the core reset");
+    check_registers(1);
+    fork
+      core_reset_pulse(real'(8 * NUM_SUBLINK + 8) * pclk_ns);
+      begin
+        wait (core_rst_n === 1'b0);
+        wait_core(20);
+        for (int k = 0; k < NUM_SUBLINK; k++) begin
+          apb_access(1, flits_addr(k), 32'hFFFF_FFFF, data, slverr, done);
+          if (!done || !slverr)
+            report_error($sformatf("write to SUBLINK_FLITS[%0d] during core reset: done %0d slverr %0d",
+                                   k, done, slverr));
+        end
+        apb_access(0, flits_addr(rand_range(0, NUM_SUBLINK - 1)), 0, data, slverr, done);
+        if (!done || !slverr || data != 0)
+          report_error($sformatf("read of a flit counter during core reset: done %0d slverr %0d data %08h",
+                                 done, slverr, data));
+      end
+    join
+    link_bringup(255, unit_weights, 16'h0000, 4'h0);
+    send_flits(40, 1);
+    drain(2000, "flits after the core reset");
+    check_registers(1);
     drain(2000, "counter clear");
     final_checks(0);
   endtask
