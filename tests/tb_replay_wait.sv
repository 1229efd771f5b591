// First replay read after a lone grant, seen at the sublink ports of the whole block.
//
// Specification, section Grant pipeline: the first replay read waits until no
// granted flit can still write the replay buffer (none in the grant register,
// none one cycle older and no fresh flit in S2). Section Replay, Rules: a
// registered NACK or a timer expiry blocks the grant of the next edge, and
// replay reads run back to back.
//
// Each trial sends flit A alone, lets it leave, then sends flit B alone and
// starts a replay of A's tag, by a NACK sampled k edges after B's fab_valid or
// by a timer expiry REPLAY_TIMEOUT cycles after A's grant. The sweep moves the
// replay start across B's grant. Up to some k0 the start blocks B's grant and
// B leaves after the replay. From k0 on B's grant is registered at the edge
// the NACK or expiry is sampled at, or earlier, by d = k - k0 edges. Then:
//
//   d = 0 or 1: the first read waits for B in the grant register, one cycle
//               older and in S2, so A's copy is written to its FIFO 3 cycles
//               after B;
//   d >= 2:     B is past S2 when the replay starts, and A's copy is written
//               d + 1 cycles after B.
//
// B's copy follows A's at the next cycle. tx_clk runs at the core_clk period
// with a fixed phase, so every idle sublink takes the same number of cycles
// from its FIFO write to its first beat, and the gaps between first beats at
// the ports are the gaps between FIFO writes.
module tb_replay_wait;

  localparam int PERIOD = 1176;             // ps, core_clk and tx_clk
  localparam int TX_PHASE = 430;            // ps, tx_clk rising edge after core_clk's
  localparam int APB_HALF = 5000;           // ps
  localparam int NACK_FIRST = 0;            // k: edges from B's fab_valid to the NACK
  localparam int NACK_LAST = 14;
  localparam int TIMEOUT_FIRST = 12;        // REPLAY_TIMEOUT, B sent 20 edges after A
  localparam int TIMEOUT_LAST = 30;
  localparam int B_AFTER_A = 20;
  localparam int LOG_SIZE = 1024;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(TX_PHASE);
    forever begin
      tx_clk = 1'b1;
      #(PERIOD / 2);
      tx_clk = 1'b0;
      #(PERIOD / 2);
    end
  end
  always #(APB_HALF) pclk = ~pclk;

  // PORTS
  logic         fab_valid = 1'b0;
  logic [2:0]   fab_vc = 3'd0;
  logic [255:0] fab_data = '0;
  logic [7:0]   fab_ready;
  logic         rx_ack_valid = 1'b0;
  logic [7:0]   rx_ack_seq = '0;
  logic         rx_nack_valid = 1'b0;
  logic [7:0]   rx_nack_seq = '0;
  logic [63:0]  sl_data [4];
  logic [3:0]   sl_valid;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [15:0]  scan_out;

  kaimai_txs u_dut (
    .core_clk      (core_clk),
    .tx_clk        (tx_clk),
    .pclk          (pclk),
    .core_rst_n    (core_rst_n),
    .tx_rst_n      (tx_rst_n),
    .presetn       (presetn),
    .fab_valid     (fab_valid),
    .fab_vc        (fab_vc),
    .fab_data      (fab_data),
    .fab_ready     (fab_ready),
    .rx_crd_inc    (32'd0),
    .rx_ack_valid  (rx_ack_valid),
    .rx_ack_seq    (rx_ack_seq),
    .rx_nack_valid (rx_nack_valid),
    .rx_nack_seq   (rx_nack_seq),
    .sl0_data      (sl_data[0]),
    .sl0_valid     (sl_valid[0]),
    .sl1_data      (sl_data[1]),
    .sl1_valid     (sl_valid[1]),
    .sl2_data      (sl_data[2]),
    .sl2_valid     (sl_valid[2]),
    .sl3_data      (sl_data[3]),
    .sl3_valid     (sl_valid[3]),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("ERROR: %s", what);
    errors++;
  endtask

  // APB MASTER
  task automatic apb_write_check(input logic [11:0] addr, input logic [31:0] wdata);
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b1;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    do @(posedge pclk); while (!apb_ready);
    if (apb_slverr) fail($sformatf("APB write to 0x%03h answered slverr", addr));
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // FIRST BEATS AT THE SUBLINK PORTS
  int          log_count = 0;
  longint      log_time [LOG_SIZE];
  logic [7:0]  log_tag [LOG_SIZE];

  for (genvar s = 0; s < 4; s++) begin : g_monitor
    int beat = 0;

    always @(posedge tx_clk) begin
      if (sl_valid[s]) begin
        if (beat == 0) begin
          if (log_count < LOG_SIZE) begin
            log_time[log_count] = $time;
            log_tag[log_count] = sl_data[s][15:8];
            log_count++;
          end else begin
            fail("first-beat log full");
          end
        end
        beat = (beat + 1) % 4;
      end else if (beat != 0) begin
        fail($sformatf("sublink %0d dropped valid after %0d beats", s, beat));
        beat = 0;
      end
    end
  end

  // Time of the n-th first beat (n = 1 or 2) of a tag since log entry from; -1 if none.
  function automatic longint beat_time(input logic [7:0] tag, input int n, input int from);
    int seen = 0;
    for (int i = from; i < log_count; i++) begin
      if (log_tag[i] == tag) begin
        seen++;
        if (seen == n) return log_time[i];
      end
    end
    return -1;
  endfunction

  // STIMULUS
  int          edge_num = 0;
  logic [7:0]  next_tag = 8'd0;

  always @(posedge core_clk) edge_num <= edge_num + 1;

  task automatic tick();
    @(posedge core_clk);
    #1;
  endtask

  // Drive one flit for the next edge; the caller ticks.
  task automatic drive_flit(input logic [2:0] vc);
    for (int w = 0; w < 8; w++) fab_data[32*w +: 32] = $urandom();
    fab_data[2:0] = vc;
    fab_valid = 1'b1;
    fab_vc = vc;
  endtask

  task automatic expect_ready(input logic [2:0] vc);
    if (!fab_ready[vc]) fail($sformatf("fab_ready[%0d] low with an empty queue", vc));
  endtask

  // One trial. by_nack: NACK of A sampled k edges after B's fab_valid; else the timer
  // (REPLAY_TIMEOUT already written) starts the replay. Returns the trial's result:
  // held = B left after A's copy; gap and pair in cycles between first beats.
  task automatic trial(input bit by_nack, input int k, output bit held, output int gap,
                       output int pair);
    logic [7:0] tag_a = next_tag;
    logic [7:0] tag_b = next_tag + 8'd1;
    int from = log_count;
    longint t_a, t_b, t_a2, t_b2;
    next_tag = next_tag + 8'd2;

    expect_ready(3'd0);
    drive_flit(3'd0);
    tick();
    fab_valid = 1'b0;
    repeat (B_AFTER_A - 1) tick();
    expect_ready(3'd1);
    drive_flit(3'd1);
    for (int c = 0; c < 120; c++) begin
      if (by_nack && c == k) begin
        rx_nack_valid = 1'b1;
        rx_nack_seq = tag_a;
      end
      tick();
      fab_valid = 1'b0;
      rx_nack_valid = 1'b0;
    end
    rx_ack_valid = 1'b1;
    rx_ack_seq = tag_b;
    tick();
    rx_ack_valid = 1'b0;
    repeat (60) tick();

    t_a = beat_time(tag_a, 1, from);
    t_b = beat_time(tag_b, 1, from);
    t_a2 = beat_time(tag_a, 2, from);
    t_b2 = beat_time(tag_b, 2, from);
    held = 1'b0;
    gap = 0;
    pair = 0;
    if (t_a < 0 || t_b < 0 || t_a2 < 0) begin
      fail($sformatf("%s %0d: tag %0d or %0d not sent, or tag %0d not replayed",
                     by_nack ? "NACK at k" : "REPLAY_TIMEOUT", k, tag_a, tag_b, tag_a));
      return;
    end
    held = (t_b > t_a2);
    if (held) return;
    if (t_b2 < 0) begin
      fail($sformatf("%s %0d: tag %0d sent before the replay but not replayed",
                     by_nack ? "NACK at k" : "REPLAY_TIMEOUT", k, tag_b));
      return;
    end
    if ((t_a2 - t_b) % PERIOD != 0 || (t_b2 - t_a2) % PERIOD != 0) begin
      fail($sformatf("%s %0d: first beats not a whole number of cycles apart",
                     by_nack ? "NACK at k" : "REPLAY_TIMEOUT", k));
      return;
    end
    gap = int'((t_a2 - t_b) / PERIOD);
    pair = int'((t_b2 - t_a2) / PERIOD);
  endtask

  // One sweep: find k0, the first k at which B leaves before the replayed copy of A, then
  // check every later k against the rule in the header.
  task automatic sweep(input bit by_nack, input int first, input int last);
    int k0 = -1;
    string name = by_nack ? "NACK at k" : "REPLAY_TIMEOUT";
    for (int k = first; k <= last; k++) begin
      bit held;
      int gap;
      int pair;
      if (!by_nack) apb_write_check(12'h008, 32'(k));
      trial(by_nack, k, held, gap, pair);
      if (held) begin
        $display("%s %0d: B held until after the replay", name, k);
        if (k0 >= 0) fail($sformatf("%s %0d: B held after it went first at %0d", name, k, k0));
      end else begin
        int expected;
        if (k0 < 0) k0 = k;
        expected = (k - k0 + 1 > 3) ? k - k0 + 1 : 3;
        $display("%s %0d: d = %0d, A's copy %0d cycles after B, B's copy %0d after A's",
                 name, k, k - k0, gap, pair);
        if (gap != expected) begin
          fail($sformatf("%s %0d (d = %0d): replayed copy %0d cycles after the lone fresh flit, expected %0d",
                         name, k, k - k0, gap, expected));
        end
        if (pair != 1) begin
          fail($sformatf("%s %0d (d = %0d): replay reads %0d cycles apart, expected back to back",
                         name, k, k - k0, pair));
        end
      end
    end
    if (k0 <= first || last - k0 < 4) begin
      fail($sformatf("%s sweep %0d to %0d: B first at %0d, which leaves no held trial or fewer than d = 0 to 4",
                     name, first, last, k0));
    end
  endtask

  // SEQUENCE
  initial begin
    #100000;
    core_rst_n = 1'b1;
    #333;
    tx_rst_n = 1'b1;
    #777;
    presetn = 1'b1;
    repeat (6) tick();

    apb_write_check(12'h040, 32'd1023);
    apb_write_check(12'h044, 32'd1023);
    apb_write_check(12'h008, 32'd0);
    apb_write_check(12'h000, 32'd1);
    repeat (10) tick();

    sweep(1'b1, NACK_FIRST, NACK_LAST);
    sweep(1'b0, TIMEOUT_FIRST, TIMEOUT_LAST);

    if (errors != 0) $fatal(1, "tb_replay_wait: %0d errors", errors);
    $display("tb_replay_wait: pass");
    $finish;
  end

  initial begin
    #200000000;
    $fatal(1, "tb_replay_wait: watchdog");
  end

endmodule
