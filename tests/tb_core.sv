// Replay latency and replay data through the scheduler, replay and stamp units.
module tb_core;

  parameter int TEST = 0;            // 0: NACK latency sweep, 1: ten-flit replay, 2: window limit,
                                     // 3: timer expiry in a grant stream, 4: timeout off and on
  parameter int OBSERVE_DELAY = 0;   // extra cycles in the FIFO stand-in
  parameter int LIMIT = 8;
  parameter bit CORRUPT = 1'b0;      // flip one bit of every replay read

  localparam int FREE_DELAY = 4;
  localparam int LOG_SIZE = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_early_n = 1'b0;

  always #5 clk = ~clk;

  // CONFIGURATION AND RETURN PORTS
  logic         link_en = 1'b0;
  logic [15:0]  timeout = 16'd0;
  logic         crd_load_valid = 1'b0;
  logic [2:0]   crd_load_vc = 3'd0;
  logic [9:0]   crd_load_value = 10'd0;
  logic         ack_valid = 1'b0;
  logic [7:0]   ack_seq = 8'd0;
  logic         nack_valid = 1'b0;
  logic [7:0]   nack_seq = 8'd0;
  logic         enq_valid = 1'b0;
  logic [2:0]   enq_vc = 3'd0;

  // UNITS UNDER TEST
  logic         grant_valid;
  logic [2:0]   grant_vc;
  logic [7:0]   grant_seq;
  logic [1:0]   grant_sublink;
  logic         rep_go;
  logic [1:0]   rep_sublink;
  logic [79:0]  crd_count;
  logic [3:0]   fifo_free;
  logic         rep_busy;
  logic         nack_block;
  logic         window_full;
  logic         rep_req;
  logic         rd_valid;
  logic [1:0]   rd_sublink;
  logic [255:0] rd_data;
  logic [8:0]   stat_outstanding;
  logic         stat_replay;
  logic [15:0]  cnt_ack_ignored;
  logic [15:0]  cnt_nack_ignored;
  logic [15:0]  cnt_replay;
  logic [15:0]  cnt_timeout;
  logic [255:0] q_rdata;
  logic [255:0] rep_rd_data;
  logic         wr_valid;
  logic [7:0]   wr_seq;
  logic [255:0] wr_data;
  logic         fifo_wr_valid;
  logic [1:0]   fifo_wr_sublink;
  logic [255:0] fifo_wr_data;

  txs_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_early_n    (rst_early_n),
    .scan_en        (1'b0),
    .enq_valid      (enq_valid),
    .enq_vc         (enq_vc),
    .cfg_link_en    (link_en),
    .cfg_mask       (4'b0000),
    .cfg_weight     ({8{4'd2}}),
    .crd_load_valid (crd_load_valid),
    .crd_load_vc    (crd_load_vc),
    .crd_load_value (crd_load_value),
    .rx_crd_inc     (32'd0),
    .fifo_free      (fifo_free),
    .fifo_wr_rst    (4'b0000),
    .rep_busy       (rep_busy),
    .nack_block     (nack_block),
    .window_full    (window_full),
    .rep_req        (rep_req),
    .grant_valid    (grant_valid),
    .grant_vc       (grant_vc),
    .grant_seq      (grant_seq),
    .grant_sublink  (grant_sublink),
    .rep_go         (rep_go),
    .rep_sublink    (rep_sublink),
    .crd_count      (crd_count)
  );

  txs_replay u_replay (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cfg_link_en      (link_en),
    .cfg_timeout      (timeout),
    .rx_ack_valid     (ack_valid),
    .rx_ack_seq       (ack_seq),
    .rx_nack_valid    (nack_valid),
    .rx_nack_seq      (nack_seq),
    .grant_valid      (grant_valid),
    .grant_seq        (grant_seq),
    .rep_go           (rep_go),
    .rep_sublink      (rep_sublink),
    .wr_valid         (wr_valid),
    .wr_seq           (wr_seq),
    .wr_data          (wr_data),
    .rep_busy         (rep_busy),
    .nack_block       (nack_block),
    .window_full      (window_full),
    .rep_req          (rep_req),
    .rd_valid         (rd_valid),
    .rd_sublink       (rd_sublink),
    .rd_data          (rd_data),
    .stat_outstanding (stat_outstanding),
    .stat_replay      (stat_replay),
    .cnt_ack_ignored  (cnt_ack_ignored),
    .cnt_nack_ignored (cnt_nack_ignored),
    .cnt_replay       (cnt_replay),
    .cnt_timeout      (cnt_timeout)
  );

  txs_stamp u_stamp (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .grant_valid     (grant_valid),
    .grant_vc        (grant_vc),
    .grant_seq       (grant_seq),
    .grant_sublink   (grant_sublink),
    .q_rdata         (q_rdata),
    .rep_rd_valid    (rd_valid),
    .rep_rd_sublink  (rd_sublink),
    .rep_rd_data     (rep_rd_data),
    .wr_valid        (wr_valid),
    .wr_seq          (wr_seq),
    .wr_data         (wr_data),
    .fifo_wr_valid   (fifo_wr_valid),
    .fifo_wr_sublink (fifo_wr_sublink),
    .fifo_wr_data    (fifo_wr_data)
  );

  assign rep_rd_data = rd_data ^ (CORRUPT ? 256'd1 << 100 : 256'd0);

  function automatic logic [15:0] crc16(input logic [255:0] flit);
    logic [15:0] crc = 16'hFFFF;
    logic [255:0] message = flit;
    message[31:16] = 16'h0000;
    for (int i = 0; i < 256; i++) begin
      automatic logic feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // VC QUEUE STAND-IN
  // Read at the edge after the grant register, data valid in the next cycle.
  logic [255:0] queue_mem [8][16];
  int           queue_head [8];
  int           queue_tail [8];
  logic [2:0]   queue_vc_of [256];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < 8; v++) queue_head[v] = 0;
    end else if (grant_valid) begin
      q_rdata <= queue_mem[grant_vc][queue_head[grant_vc] % 16];
      queue_vc_of[grant_seq] = grant_vc;
      queue_head[grant_vc] = queue_head[grant_vc] + 1;
    end
  end

  // EGRESS FIFO STAND-IN
  // Every flit written is consumed FREE_DELAY cycles later. The log can see
  // the write OBSERVE_DELAY cycles late, which is the deliberate bad input.
  logic [FREE_DELAY-1:0] free_line [4];
  int                    occupancy [4];
  logic                  seen_valid [0:OBSERVE_DELAY];
  logic [255:0]          seen_data [0:OBSERVE_DELAY];

  assign seen_valid[0] = fifo_wr_valid;
  assign seen_data[0] = fifo_wr_data;

  for (genvar d = 1; d <= OBSERVE_DELAY; d++) begin : g_observe
    always @(posedge clk) begin
      seen_valid[d] <= seen_valid[d-1];
      seen_data[d] <= seen_data[d-1];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_free
    assign fifo_free[k] = free_line[k][FREE_DELAY-1];
  end

  int           edge_num = 0;
  int           log_count = 0;
  int           log_edge [LOG_SIZE];
  logic [255:0] log_data [LOG_SIZE];
  int           errors = 0;
  int           conflicts = 0;
  int           fresh_count = 0;
  int           replay_writes = 0;
  logic         first_seen [256];
  logic [255:0] first_data [256];
  logic         stored_valid [256];
  logic [255:0] stored_data [256];

  always @(posedge clk) begin
    edge_num <= edge_num + 1;
    for (int k = 0; k < 4; k++) begin
      automatic logic write_k = fifo_wr_valid && fifo_wr_sublink == 2'(k);
      free_line[k] <= {free_line[k][FREE_DELAY-2:0], rst_n && write_k};
      if (!rst_n) occupancy[k] = 0;
      else occupancy[k] = occupancy[k] + int'(write_k) - int'(fifo_free[k]);
      if (occupancy[k] > 6) begin
        $error("sublink %0d FIFO holds %0d flits", k, occupancy[k]);
        errors++;
      end
    end
    if (rst_n && seen_valid[OBSERVE_DELAY]) begin
      automatic logic [255:0] flit = seen_data[OBSERVE_DELAY];
      automatic logic [7:0] tag = flit[15:8];
      log_edge[log_count] = edge_num + 1;
      log_data[log_count] = flit;
      log_count++;
      if (flit[31:16] != crc16(flit)) begin
        $error("tag %0d: crc %h, expected %h", tag, flit[31:16], crc16(flit));
        errors++;
      end
      if (!first_seen[tag]) begin
        first_seen[tag] = 1'b1;
        first_data[tag] = flit;
        fresh_count++;
        if (flit[2:0] != queue_vc_of[tag]) begin
          $error("tag %0d: header vc %0d, queue vc %0d", tag, flit[2:0], queue_vc_of[tag]);
          errors++;
        end
      end else begin
        replay_writes++;
        if (flit != first_data[tag]) begin
          $error("tag %0d: replayed flit differs from the first one", tag);
          errors++;
        end
      end
    end
    if (rst_n && wr_valid) begin
      stored_valid[wr_seq] = 1'b1;
      stored_data[wr_seq] = wr_data;
    end
    if (rst_n && rd_valid) begin
      automatic logic [7:0] tag = rd_data[15:8];
      if (!stored_valid[tag] || rd_data != stored_data[tag]) begin
        $error("replay read of tag %0d differs from the stored flit", tag);
        errors++;
      end
    end
    if (rep_req && wr_valid) conflicts++;
  end

  // STIMULUS HELPERS
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic restart(input logic [9:0] credit = 10'd200);
    rst_n = 1'b0;
    rst_early_n = 1'b0;
    link_en = 1'b0;
    enq_valid = 1'b0;
    nack_valid = 1'b0;
    ack_valid = 1'b0;
    repeat (4) tick();
    for (int t = 0; t < 256; t++) begin
      first_seen[t] = 1'b0;
      stored_valid[t] = 1'b0;
    end
    for (int v = 0; v < 8; v++) queue_tail[v] = 0;
    log_count = 0;
    fresh_count = 0;
    replay_writes = 0;
    rst_early_n = 1'b1;
    tick();
    rst_n = 1'b1;
    tick();
    link_en = 1'b1;
    for (int v = 0; v < 8; v++) begin
      crd_load_valid = 1'b1;
      crd_load_vc = 3'(v);
      crd_load_value = credit;
      tick();
    end
    crd_load_valid = 1'b0;
    repeat (2) tick();
  endtask

  // Drive an enqueue for this cycle; the caller ticks.
  task automatic enqueue(input logic [2:0] vc, input logic [7:0] salt);
    logic [255:0] flit;
    for (int w = 0; w < 8; w++) flit[32*w +: 32] = $urandom();
    flit[15:8] = salt;
    queue_mem[vc][queue_tail[vc] % 16] = flit;
    queue_tail[vc] = queue_tail[vc] + 1;
    enq_valid = 1'b1;
    enq_vc = vc;
  endtask

  function automatic logic [7:0] newest_logged();
    return log_data[log_count-1][15:8];
  endfunction

  function automatic int first_write_at(input logic [7:0] tag, input int from_edge);
    for (int n = 0; n < log_count; n++) begin
      if (log_edge[n] >= from_edge && log_data[n][15:8] == tag) return log_edge[n];
    end
    return -1;
  endfunction

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // NACK LATENCY SWEEP
  // A stream of 20 back-to-back grants runs, and the NACK is sampled at an
  // edge that moves from the middle of the stream to six edges after its end.
  task automatic nack_sweep();
    int worst = 0;
    for (int phase = 0; phase <= 13; phase++) begin
      int nack_edge = 0;
      int grant_edge_before = 0;
      logic [7:0] tag = 8'd0;
      int first_write;
      int latency;
      restart();
      for (int c = 0; c < 80; c++) begin
        if (c < 20) enqueue(3'(c % 8), 8'(c));
        if (c == 14 + phase) begin
          tag = newest_logged();
          nack_valid = 1'b1;
          nack_seq = tag;
          nack_edge = edge_num + 1;
        end
        tick();
        enq_valid = 1'b0;
        nack_valid = 1'b0;
        if (grant_valid && (nack_edge == 0 || edge_num <= nack_edge)) grant_edge_before = edge_num;
      end
      first_write = first_write_at(tag, nack_edge);
      latency = first_write - nack_edge + 1;
      check(first_write > 0, $sformatf("phase %0d: tag %0d never replayed", phase, tag));
      check(fresh_count == 20, $sformatf("phase %0d: %0d fresh flits", phase, fresh_count));
      check(cnt_replay == 16'd1, $sformatf("phase %0d: replay count %0d", phase, cnt_replay));
      $display("phase %0d: last grant %0d edges before the NACK, nack_to_fifo_write %0d",
               phase, nack_edge - grant_edge_before, latency);
      if (latency > worst) worst = latency;
    end

    // NACK during a replay restarts it
    begin
      int first_edge;
      int second_edge;
      int second_write;
      logic [7:0] tag;
      restart();
      for (int c = 0; c < 80; c++) begin
        if (c < 20) enqueue(3'(c % 8), 8'(c));
        if (c == 16) begin
          tag = newest_logged() - 8'd6;
          nack_valid = 1'b1;
          nack_seq = tag;
          first_edge = edge_num + 1;
        end
        if (c == 25) begin
          check(first_write_at(tag, first_edge) > 0, "first replay not started");
          nack_valid = 1'b1;
          nack_seq = tag;
          second_edge = edge_num + 1;
        end
        tick();
        enq_valid = 1'b0;
        nack_valid = 1'b0;
      end
      second_write = first_write_at(tag, second_edge);
      check(second_write > 0, "restarted replay never wrote");
      check(cnt_replay == 16'd2, $sformatf("restart: replay count %0d", cnt_replay));
      $display("restart during replay: nack_to_fifo_write %0d", second_write - second_edge + 1);
      if (second_write - second_edge + 1 > worst) worst = second_write - second_edge + 1;
    end

    $display("LATENCY nack_to_fifo_write %0d", worst);
    if (worst > LIMIT) begin
      $error("nack_to_fifo_write %0d exceeds %0d", worst, LIMIT);
      errors++;
    end
  endtask

  // TEN-FLIT REPLAY
  task automatic replay_ten();
    int first_write;
    restart();
    for (int c = 0; c < 10; c++) begin
      enqueue(3'($urandom_range(0, 7)), 8'hA5);
      tick();
    end
    enq_valid = 1'b0;
    repeat (12) tick();
    check(fresh_count == 10, $sformatf("%0d fresh flits", fresh_count));
    check(stat_outstanding == 9'd10, $sformatf("outstanding %0d", stat_outstanding));

    nack_valid = 1'b1;
    nack_seq = 8'd0;
    first_write = edge_num + 1;
    tick();
    nack_valid = 1'b0;
    repeat (30) tick();
    check(replay_writes == 10, $sformatf("%0d replayed writes", replay_writes));
    for (int n = log_count - 10; n < log_count; n++) begin
      check(log_data[n][15:8] == 8'(n - (log_count - 10)), $sformatf("replay order at entry %0d", n));
      if (n > log_count - 10) begin
        check(log_edge[n] == log_edge[n-1] + 1, "replayed writes not back to back");
      end
    end
    $display("ten-flit replay: first write %0d edges after the NACK, last %0d",
             log_edge[log_count-10] - first_write + 1, log_edge[log_count-1] - first_write + 1);

    // partial ACK, then a NACK inside the window
    ack_valid = 1'b1;
    ack_seq = 8'd4;
    tick();
    ack_valid = 1'b0;
    tick();
    check(stat_outstanding == 9'd5, $sformatf("outstanding %0d after ACK 4", stat_outstanding));
    nack_valid = 1'b1;
    nack_seq = 8'd7;
    tick();
    nack_valid = 1'b0;
    repeat (20) tick();
    check(replay_writes == 13, $sformatf("%0d replayed writes after NACK 7", replay_writes));

    // ACK of everything, then a stale NACK
    ack_valid = 1'b1;
    ack_seq = 8'd9;
    tick();
    ack_valid = 1'b0;
    nack_valid = 1'b1;
    nack_seq = 8'd3;
    tick();
    nack_valid = 1'b0;
    repeat (4) tick();
    check(stat_outstanding == 9'd0, $sformatf("outstanding %0d after ACK 9", stat_outstanding));
    check(cnt_nack_ignored == 16'd1, $sformatf("ignored NACK count %0d", cnt_nack_ignored));
    check(!stat_replay, "replay running with an empty window");

    // timeout replays the oldest flit
    timeout = 16'd40;
    enqueue(3'd5, 8'h5A);
    tick();
    enq_valid = 1'b0;
    repeat (60) tick();
    check(first_seen[10], "tag 10 not sent");
    check(replay_writes == 14, $sformatf("%0d replayed writes after the timeout", replay_writes));
    check(cnt_timeout == 16'd1, $sformatf("timeout count %0d", cnt_timeout));
    check(cnt_replay == 16'd3, $sformatf("replay count %0d", cnt_replay));
    $display("single-port conflicts %0d", conflicts);
    check(conflicts == 0, "replay read and buffer write in one cycle");
  endtask

  // WINDOW LIMIT
  // 200 flits with no acknowledgment: grants must stop at exactly 192
  // outstanding, also when the last grants come back to back.
  int most_outstanding = 0;

  always @(posedge clk) begin
    if (rst_n && int'(stat_outstanding) > most_outstanding) most_outstanding = int'(stat_outstanding);
  end

  task automatic window_limit();
    restart();
    most_outstanding = 0;
    for (int c = 0; c < 200; c++) begin
      enqueue(3'(c % 8), 8'(c));
      tick();
    end
    enq_valid = 1'b0;
    repeat (60) tick();
    $display("window limit: %0d fresh flits, at most %0d outstanding", fresh_count, most_outstanding);
    if (most_outstanding > 192) begin
      $error("outstanding %0d over the window of 192", most_outstanding);
      errors++;
    end
    check(fresh_count == 192, $sformatf("%0d fresh flits sent, not 192", fresh_count));
    check(window_full, "window not full with 192 outstanding");
  endtask

  // TIMER EXPIRY IN A GRANT STREAM
  // Every credit at 1023 and every queue kept non-empty with no acknowledgment, so a grant is
  // registered at every edge up to the expiry. The grant register must stay empty at the edge
  // that starts the replay.
  bit expired = 1'b0;
  int expiries = 0;
  int expiries_in_stream = 0;

  always @(posedge clk) begin
    if (expired && grant_valid) begin
      $error("grant of tag %0d registered at the edge after the timer expiry, REPLAY_TIMEOUT %0d",
             grant_seq, timeout);
      errors++;
    end
    expired = rst_n && u_replay.expire;
    if (expired) begin
      expiries++;
      if (grant_valid) expiries_in_stream++;
    end
  end

  task automatic timeout_grant_block();
    for (int value = 10; value <= 40; value++) begin
      int in_stream;
      restart(10'd1023);
      in_stream = expiries_in_stream;
      link_en = 1'b0;
      timeout = 16'(value);
      for (int c = 0; c < 64; c++) begin
        enqueue(3'(c % 8), 8'(c));
        tick();
      end
      link_en = 1'b1;
      for (int c = 0; c < value + 40; c++) begin
        automatic int v = c % 8;
        if (queue_tail[v] - queue_head[v] < 12) enqueue(3'(v), 8'(c));
        else enq_valid = 1'b0;
        tick();
      end
      enq_valid = 1'b0;
      check(expiries_in_stream > in_stream,
            $sformatf("REPLAY_TIMEOUT %0d: no expiry while grants were registered", value));
      check(cnt_timeout != 16'd0, $sformatf("REPLAY_TIMEOUT %0d: timeout count 0", value));
    end
    $display("timer expiry in a grant stream: %0d expiries, %0d of them with a grant in their cycle",
             expiries, expiries_in_stream);
  endtask

  // TIMEOUT OFF AND ON
  // One flit stays unacknowledged. The timeout is turned off 80 cycles after the grant and set
  // to 300 cycles 200 cycles later, which must start a full count.
  localparam int LATER_TIMEOUT = 300;

  task automatic timeout_off();
    int first_edge;
    int grant_edge;
    int on_edge;
    int start_edge = -1;
    restart();
    timeout = 16'd100;
    enqueue(3'd2, 8'h3C);
    tick();
    enq_valid = 1'b0;
    first_edge = edge_num;
    while (!grant_valid && edge_num < first_edge + 10) tick();
    check(grant_valid, "flit never granted");
    grant_edge = edge_num;
    on_edge = grant_edge + 281;

    while (edge_num < on_edge + LATER_TIMEOUT + 20) begin
      if (edge_num == grant_edge + 80) timeout = 16'd0;
      if (edge_num == on_edge - 1) timeout = 16'(LATER_TIMEOUT);
      tick();
      if (stat_replay && start_edge < 0) start_edge = edge_num;
    end
    if (start_edge < 0) begin
      $error("no replay within %0d cycles after REPLAY_TIMEOUT = %0d took effect",
             LATER_TIMEOUT + 20, LATER_TIMEOUT);
      errors++;
    end else if (start_edge < on_edge + LATER_TIMEOUT || start_edge > on_edge + LATER_TIMEOUT + 2) begin
      $error("replay started %0d cycles after REPLAY_TIMEOUT = %0d took effect, expected %0d",
             start_edge - on_edge, LATER_TIMEOUT, LATER_TIMEOUT);
      errors++;
    end
    check(cnt_replay == 16'd1 && cnt_timeout == 16'd1,
          $sformatf("replay count %0d, timeout count %0d", cnt_replay, cnt_timeout));
    $display("timeout off and on: replay started %0d cycles after REPLAY_TIMEOUT = %0d took effect",
             start_edge - on_edge, LATER_TIMEOUT);
  endtask

  initial begin
    case (TEST)
      0: nack_sweep();
      1: replay_ten();
      2: window_limit();
      3: timeout_grant_block();
      default: timeout_off();
    endcase
    if (errors != 0) begin
      $fatal(1, "tb_core: %0d errors", errors);
    end
    $display("tb_core: pass");
    $finish;
  end

endmodule
