// Replay window, acknowledgment and NACK handling, timeout and replay reads.
module txs_replay (
  input  wire         clk,
  input  wire         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_en,      // no clock gate here, kept for one interface
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         cfg_link_en,
  input  wire [15:0]  cfg_timeout,
  input  wire         rx_ack_valid,
  input  wire [7:0]   rx_ack_seq,
  input  wire         rx_nack_valid,
  input  wire [7:0]   rx_nack_seq,
  input  wire         grant_valid,
  input  wire [7:0]   grant_seq,
  input  wire         rep_go,
  input  wire [1:0]   rep_sublink,
  input  wire         wr_valid,
  input  wire [7:0]   wr_seq,
  input  wire [255:0] wr_data,
  output wire         rep_busy,
  output wire         nack_block,
  output wire         window_full,
  output wire         rep_req,
  output reg          rd_valid,
  output reg  [1:0]   rd_sublink,
  output wire [255:0] rd_data,
  output wire [8:0]   stat_outstanding,
  output wire         stat_replay,
  input  wire [3:0]   cnt_clear,    // ack ignored, nack ignored, replay, timeout
  output reg  [15:0]  cnt_ack_ignored,
  output reg  [15:0]  cnt_nack_ignored,
  output reg  [15:0]  cnt_replay,
  output reg  [15:0]  cnt_timeout
);

  localparam WINDOW_MAX = 9'd192;

  // RETURN REGISTERS
  reg        ack_valid;
  reg  [7:0] ack_seq;
  reg        nack_valid;
  reg  [7:0] nack_seq;

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_seq <= 8'd0;
      nack_valid <= 1'b0;
      nack_seq <= 8'd0;
    end else begin
      ack_valid <= rx_ack_valid & cfg_link_en;
      ack_seq <= rx_ack_seq;
      nack_valid <= rx_nack_valid & cfg_link_en;
      nack_seq <= rx_nack_seq;
    end
  end

  // WINDOW
  reg  [7:0] base;                // oldest unacknowledged tag
  reg  [8:0] count;               // outstanding flits
  reg  [7:0] head;                // next tag to be granted
  reg        at_limit;
  reg        near_limit;

  wire [7:0] ack_dist = ack_seq - base;
  wire       ack_ok = ack_valid & ({1'b0, ack_dist} < count);
  wire [8:0] freed = ack_ok ? {1'b0, ack_dist} + 9'd1 : 9'd0;
  wire [7:0] base_next = ack_ok ? ack_seq + 8'd1 : base;
  wire [8:0] count_next = count - freed + {8'd0, grant_valid};
  wire [7:0] head_next = grant_valid ? grant_seq + 8'd1 : head;

  // The NACK is checked against the window after the ACK of the same cycle,
  // which removes the tags up to the acknowledged one.
  wire [7:0] nack_dist = nack_seq - base;
  wire       nack_in_window = ({1'b0, nack_dist} < count);
  wire       nack_acked = ack_ok & (nack_dist <= ack_dist);
  wire       nack_ok = nack_valid & nack_in_window & ~nack_acked;

  always @(posedge clk) begin
    if (!rst_n) begin
      base <= 8'd0;
      count <= 9'd0;
      head <= 8'd0;
      at_limit <= 1'b0;
      near_limit <= 1'b0;
    end else begin
      base <= base_next;
      count <= count_next;
      head <= head_next;
      at_limit <= (count_next >= WINDOW_MAX);
      near_limit <= (count_next >= WINDOW_MAX - 9'd1);
    end
  end

  // The grant register holds a flit that the window does not count yet.
  assign window_full = at_limit | (near_limit & grant_valid);
  assign stat_outstanding = count;

  // TIMEOUT
  reg  [15:0] timer;

  wire ticking = cfg_link_en & (count != 9'd0) & (cfg_timeout != 16'd0);
  wire fill = (count == 9'd0) & grant_valid;
  wire expire = ticking & (timer == 16'd1) & ~ack_ok;
  wire start = nack_ok | expire;

  // A registered NACK or a timer expiry blocks the grant of the next edge.
  assign nack_block = nack_valid | expire;

  // With the timeout off the timer is loaded with 0 and keeps no count, so a
  // later non-zero timeout starts a full count.
  wire reload = fill | ack_ok | start | (timer == 16'd0) | (cfg_timeout == 16'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      timer <= 16'd0;
    end else if (reload) begin
      timer <= cfg_timeout;
    end else if (ticking) begin
      timer <= timer - 16'd1;
    end
  end

  // REPLAY POINTER
  reg        active;
  reg  [7:0] pointer;             // next tag to read
  reg        grant_late;          // grant of the previous cycle

  wire [7:0] pointer_step = rep_go ? pointer + 8'd1 : pointer;
  wire [7:0] pointer_dist = pointer_step - base;
  wire       pointer_acked = ack_ok & (ack_dist >= pointer_dist);
  wire [7:0] pointer_run = pointer_acked ? ack_seq + 8'd1 : pointer_step;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pointer <= 8'd0;
    end else if (nack_ok) begin
      active <= 1'b1;
      pointer <= nack_seq;
    end else if (expire) begin
      active <= 1'b1;
      pointer <= base;
    end else if (active) begin
      active <= (pointer_run != head_next);
      pointer <= pointer_run;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_late <= 1'b0;
    end else begin
      grant_late <= grant_valid;
    end
  end

  // A read waits until no granted flit can still write the buffer. The last
  // grant writes three edges after it is registered.
  assign rep_req = active & ~grant_valid & ~grant_late & ~wr_valid;
  assign rep_busy = active;
  assign stat_replay = active;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_sublink <= 2'd0;
    end else begin
      rd_valid <= rep_go;
      rd_sublink <= rep_sublink;
    end
  end

  // REPLAY BUFFER
  // The ram256 derivative keeps the whole flit in one 256x256 macro. The
  // other layouts keep the pair, with its instance names.
`ifdef TXS_REPLAY_RAM256
  txs_sram_1p_wide u_sram (
    .clk     (clk),
    .rd_en   (rep_req),
    .rd_addr (pointer),
    .rd_data (rd_data),
    .wr_en   (wr_valid),
    .wr_addr (wr_seq),
    .wr_data (wr_data)
  );
`else
  txs_sram_1p u_sram_lo (
    .clk     (clk),
    .rd_en   (rep_req),
    .rd_addr (pointer),
    .rd_data (rd_data[127:0]),
    .wr_en   (wr_valid),
    .wr_addr (wr_seq),
    .wr_data (wr_data[127:0])
  );

  txs_sram_1p u_sram_hi (
    .clk     (clk),
    .rd_en   (rep_req),
    .rd_addr (pointer),
    .rd_data (rd_data[255:128]),
    .wr_en   (wr_valid),
    .wr_addr (wr_seq),
    .wr_data (wr_data[255:128])
  );
`endif

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(rep_req && wr_valid));
    end
  end

  // EVENT COUNTERS
  wire ack_ignored = ack_valid & ~ack_ok;
  wire nack_ignored = nack_valid & ~nack_ok;
  wire timeout_start = expire & ~nack_ok;

  always @(posedge clk) begin
    if (!rst_n) begin
      cnt_ack_ignored <= 16'd0;
      cnt_nack_ignored <= 16'd0;
      cnt_replay <= 16'd0;
      cnt_timeout <= 16'd0;
    end else begin
      if (cnt_clear[0]) begin
        cnt_ack_ignored <= 16'd0;
      end else if (ack_ignored && cnt_ack_ignored != 16'hFFFF) begin
        cnt_ack_ignored <= cnt_ack_ignored + 16'd1;
      end
      if (cnt_clear[1]) begin
        cnt_nack_ignored <= 16'd0;
      end else if (nack_ignored && cnt_nack_ignored != 16'hFFFF) begin
        cnt_nack_ignored <= cnt_nack_ignored + 16'd1;
      end
      if (cnt_clear[2]) begin
        cnt_replay <= 16'd0;
      end else if (start && cnt_replay != 16'hFFFF) begin
        cnt_replay <= cnt_replay + 16'd1;
      end
      if (cnt_clear[3]) begin
        cnt_timeout <= 16'd0;
      end else if (timeout_start && cnt_timeout != 16'hFFFF) begin
        cnt_timeout <= cnt_timeout + 16'd1;
      end
    end
  end

endmodule
