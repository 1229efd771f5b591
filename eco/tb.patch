--- a/tb/kaimai_txs_tb.sv
+++ b/tb/kaimai_txs_tb.sv
@@ -2104,6 +2104,279 @@
     check_registers(1);
   endtask
 
+  // TEST: COUNTER CLEAR
+  string counter_names [NUM_COUNTERS] = '{"VC_MISMATCH_COUNT", "ACK_IGNORED_COUNT", "NACK_IGNORED_COUNT",
+                                          "REPLAY_COUNT", "TIMEOUT_COUNT"};
+
+  function bit [11:0] counter_addr(int index);
+    return REG_VC_MISMATCH + 12'(4 * index);
+  endfunction
+
+  // events of one counter, from a quiet link back to a quiet link
+  task automatic count_events(input int index, input int count);
+    case (index)
+      0: begin
+        mismatch_per_mille = 1000;
+        send_flits(count, 1);
+        mismatch_per_mille = 0;
+      end
+      1: repeat (count) rx_command(1, 8'(model.window.base + 100), 0, 0);
+      2: repeat (count) rx_command(0, 0, 1, 8'(model.window.base + 100));
+      3: begin
+        rx_auto_ack = 0;
+        send_flits(6, 0);
+        wait_delivered(1000, "flits to replay");
+        repeat (count) begin
+          rx_command(0, 0, 1, 8'(model.window.base));
+          wait_core(5);
+        end
+        wait_silent(60, 2000);
+        rx_command(1, 8'(model.window.newest), 0, 0);
+      end
+      default: begin
+        reg_write(REG_REPLAY_TIMEOUT, 60);
+        rx_auto_ack = 0;
+        send_flits(3, 0);
+        wait_delivered(1000, "flits to time out");
+        wait_core(60 * count);
+        rx_command(1, 8'(model.window.newest), 0, 0);
+        reg_write(REG_REPLAY_TIMEOUT, 0);
+      end
+    endcase
+    drain(3000, $sformatf("%0d events of %s", count, counter_names[index]));
+  endtask
+
+  // A train has an event of one counter at every core_clk edge until it is stopped.
+  task automatic start_train(input int index);
+    rx_command_t command;
+    command = '0;
+    case (index)
+      0: begin
+        mismatch_per_mille = 1000;
+        backlog();
+      end
+      1: begin
+        command.ack_valid = 1;
+        command.ack_tag = 8'(model.window.base + 100);
+      end
+      2: begin
+        command.nack_valid = 1;
+        command.nack_tag = 8'(model.window.base + 100);
+      end
+      3: begin
+        rx_auto_ack = 0;
+        send_flits(6, 0);
+        wait_delivered(1000, "flits to replay");
+        command.nack_valid = 1;
+        command.nack_tag = 8'(model.window.base);
+      end
+      default: begin
+        // The flits are delivered before the timer is loaded with 1, because it then expires at
+        // every edge and its replays hold off every grant.
+        rx_auto_ack = 0;
+        send_flits(6, 0);
+        wait_delivered(1000, "flits to time out");
+        reg_write(REG_REPLAY_TIMEOUT, 1);
+      end
+    endcase
+    if (index >= 1 && index <= 3)
+      repeat (600) rx_commands.push_back(command);
+  endtask
+
+  function bit train_running(input int index);
+    case (index)
+      0: return fab_enable;
+      1, 2, 3: return rx_commands.size() != 0;
+      default: return model.window.base <= model.window.newest;
+    endcase
+  endfunction
+
+  task automatic stop_train(input int index);
+    case (index)
+      0: begin
+        fab_enable = 0;
+        mismatch_per_mille = 0;
+      end
+      1, 2: rx_commands.delete();
+      3: begin
+        rx_commands.delete();
+        wait_silent(60, 2000);
+        rx_command(1, 8'(model.window.newest), 0, 0);
+      end
+      default: begin
+        rx_command(1, 8'(model.window.newest), 0, 0);
+        reg_write(REG_REPLAY_TIMEOUT, 0);
+      end
+    endcase
+    drain(4000, $sformatf("train of %s", counter_names[index]));
+  endtask
+
+  // The request rises at the first rising pclk edge of the setup phase, because three idle pclk
+  // cycles let the previous acknowledgment drop first. The core side then performs the access a
+  // fixed number of core_clk edges after that pclk edge, so two such accesses are performed
+  // exactly as many edges apart as their request cycles.
+  task automatic timed_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
+                              output bit [31:0] rdata, output longint request_cycle);
+    bit slverr;
+    bit done;
+    repeat (3) @(negedge pclk);
+    fork
+      apb_access(write, addr, wdata, rdata, slverr, done);
+      begin
+        do @(posedge pclk); while (!apb_sel);
+        request_cycle = core_cycle;
+      end
+    join
+    if (!done || slverr)
+      report_error($sformatf("%s %03h during a train: done %0d slverr %0d", write ? "write" : "read",
+                             addr, done, slverr));
+  endtask
+
+  // A read, the clearing write and a read, each timed, while the counter counts at every edge. The
+  // second read has counted every edge after the clear, and the first read with the count of edges
+  // up to the clear gives what the clear took away.
+  task automatic clear_in_train(input int index);
+    bit [11:0] addr;
+    bit [31:0] start_value;
+    bit [31:0] first_value;
+    bit [31:0] last_value;
+    bit [31:0] ignored;
+    longint first_cycle;
+    longint clear_cycle;
+    longint last_cycle;
+    longint start_cycle;
+    int start_events;
+    bit known;
+    int timeouts;
+
+    addr = counter_addr(index);
+    read_timeouts(timeouts);
+    start_value = model.read(addr, timeouts, known);
+    start_train(index);
+    wait_core(20);
+    @(posedge core_clk);
+    #(0.1);
+    start_cycle = core_cycle;
+    start_events = model.counter_events(index);
+
+    timed_access(0, addr, 0, first_value, first_cycle);
+    timed_access(1, addr, rand32(), ignored, clear_cycle);
+    timed_access(0, addr, 0, last_value, last_cycle);
+
+    @(posedge core_clk);
+    #(0.1);
+    if (!train_running(index))
+      report_error($sformatf("train of %s ended before the last read", counter_names[index]));
+    if (index < 4 && model.counter_events(index) - start_events != core_cycle - start_cycle)
+      report_error($sformatf("train of %s has %0d events in %0d cycles", counter_names[index],
+                             model.counter_events(index) - start_events, core_cycle - start_cycle));
+    if (first_value <= start_value)
+      report_error($sformatf("%s reads %0d at the first read of the train, %0d before it",
+                             counter_names[index], first_value, start_value));
+    if (last_value != 32'(last_cycle - clear_cycle - 1))
+      report_error($sformatf("%s cleared during a train reads %0d after %0d edges with an event",
+                             counter_names[index], last_value, last_cycle - clear_cycle - 1));
+    $display("%s: %0d at the first read, cleared %0d edges later, %0d at the second read %0d edges after that",
+             counter_names[index], first_value, clear_cycle - first_cycle + 1, last_value,
+             last_cycle - clear_cycle - 1);
+    model.clear_counted(index, int'(first_value) + int'(clear_cycle - first_cycle) + 1);
+    stop_train(index);
+    check_registers(1);
+  endtask
+
+  task automatic test_counter_clear();
+    int order [NUM_COUNTERS];
+    int pick;
+    int swap;
+    bit [31:0] data;
+    bit slverr;
+    bit done;
+    bit [11:0] unmapped [4] = '{12'h024, 12'h03C, 12'h080, 12'hFFC};
+
+    power_on();
+    link_bringup(255, unit_weights, 16'h0000, 4'h0);
+
+    step("each counter counts, then each is cleared alone in random order");
+    for (int i = 0; i < NUM_COUNTERS; i++)
+      count_events(i, rand_range(2, 9));
+    check_registers(1);
+    foreach (order[i])
+      order[i] = i;
+    for (int i = NUM_COUNTERS - 1; i > 0; i--) begin
+      pick = rand_range(0, i);
+      swap = order[i];
+      order[i] = order[pick];
+      order[pick] = swap;
+    end
+    foreach (order[i]) begin
+      reg_read(counter_addr(order[i]), data);
+      if (data == 0)
+        report_error($sformatf("%s has not counted before its clear", counter_names[order[i]]));
+      reg_write(counter_addr(order[i]), rand32());
+      reg_expect(counter_addr(order[i]), 0, $sformatf("%s after its clear", counter_names[order[i]]));
+      check_registers(1);
+    end
+
+    step("counting again after the clear");
+    for (int i = 0; i < NUM_COUNTERS; i++)
+      count_events(i, rand_range(2, 9));
+    check_registers(1);
+
+    step("a write to STATUS and to every other register leaves the counters alone");
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    reg_write(REG_CTRL, 32'h1);
+    reg_write(REG_SUBLINK_MASK, 32'(model.mask));
+    reg_write(REG_REPLAY_TIMEOUT, 32'(model.timeout));
+    for (int v = 0; v < NUM_VC; v++) begin
+      reg_write(REG_CREDIT + 12'(4 * v), 32'(model.credits.count[v]));
+      reg_write(REG_WEIGHT + 12'(4 * v), 32'(model.wrr.weight[v]));
+    end
+    foreach (unmapped[i])
+      reg_write(unmapped[i], 32'hFFFF_FFFF);
+    check_registers(1);
+
+    step("a clear at an edge with an event of that counter");
+    for (int i = 0; i < NUM_COUNTERS; i++)
+      clear_in_train(i);
+
+    step("a saturated counter clears and counts again");
+    repeat (65536 + 40) begin
+      rx_command_t command;
+      command = '0;
+      command.ack_valid = 1;
+      command.ack_tag = 8'(model.window.base + 100);
+      rx_commands.push_back(command);
+    end
+    while (rx_commands.size() != 0)
+      @(posedge core_clk);
+    wait_core(8);
+    reg_expect(REG_ACK_IGNORED, 32'hFFFF, "ACK_IGNORED_COUNT saturated");
+    reg_write(REG_ACK_IGNORED, 0);
+    count_events(1, 3);
+    check_registers(1);
+
+    step("writes while the core domain is in reset end with an error");
+    fork
+      core_reset_pulse(real'(8 * NUM_COUNTERS + 4) * pclk_ns);
+      begin
+        wait (core_rst_n === 1'b0);
+        wait_core(20);
+        for (int i = 0; i < NUM_COUNTERS; i++) begin
+          apb_access(1, counter_addr(i), 32'hFFFF_FFFF, data, slverr, done);
+          if (!done || !slverr)
+            report_error($sformatf("write to %s during core reset: done %0d slverr %0d",
+                                   counter_names[i], done, slverr));
+        end
+      end
+    join
+    link_bringup(255, unit_weights, 16'h0000, 4'h0);
+    for (int i = 0; i < NUM_COUNTERS; i++)
+      count_events(i, rand_range(2, 9));
+    check_registers(1);
+    drain(2000, "counter clear");
+    final_checks(0);
+  endtask
+
   // TEST: RANDOM
   task automatic test_random();
     bit [3:0] weight [NUM_VC];
@@ -2172,6 +2445,7 @@
       "reset_min":       test_reset_min();
       "apb":             test_apb();
       "random":          test_random();
+      "counter_clear":   test_counter_clear();
       default:           report_error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
