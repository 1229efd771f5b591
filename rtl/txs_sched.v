// Grant scheduler with sublink striping, FIFO reservations and sequence tags.
module txs_sched #(
  parameter FIFO_DEPTH = 6
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_early_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_en,       // no clock gate here, kept for one interface
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        enq_valid,
  input  wire [2:0]  enq_vc,
  input  wire        cfg_link_en,
  input  wire [3:0]  cfg_mask,
  input  wire [31:0] cfg_weight,
  input  wire        crd_load_valid,
  input  wire [2:0]  crd_load_vc,
  input  wire [9:0]  crd_load_value,
  input  wire [31:0] rx_crd_inc,
  input  wire [3:0]  fifo_free,
  input  wire [3:0]  fifo_wr_rst,
  input  wire        rep_busy,
  input  wire        nack_block,
  input  wire        window_full,
  input  wire        rep_req,
  output reg         grant_valid,
  output reg  [2:0]  grant_vc,
  output reg  [7:0]  grant_seq,
  output reg  [1:0]  grant_sublink,
  output wire        rep_go,
  output wire [1:0]  rep_sublink,
  output wire [79:0] crd_count
);

  // STRIPE CHOICE
  reg  [1:0] stripe;
  reg  [3:0] room;                // reservations below FIFO_DEPTH

  wire [3:0] avail = room & ~cfg_mask & ~fifo_wr_rst;
  wire [3:0] stripe_mask = 4'hF << stripe;
  wire [3:0] avail_upper = avail & stripe_mask;
  wire [3:0] upper_first = avail_upper & (~avail_upper + 4'd1);
  wire [3:0] all_first = avail & (~avail + 4'd1);
  wire [3:0] chosen = (|avail_upper) ? upper_first : all_first;
  wire [1:0] chosen_index = {chosen[2] | chosen[3], chosen[1] | chosen[3]};
  wire       any_avail = |avail;

  // ELIGIBILITY
  reg  [7:0] queued;              // VC queue not empty
  wire [7:0] credit_ok;
  wire       open = cfg_link_en & ~rep_busy & ~nack_block & ~window_full & any_avail;
  wire [7:0] eligible = {8{open}} & queued & credit_ok;

  wire       grant_any;
  wire [7:0] grant_onehot;
  wire [2:0] grant_pick;

  txs_wrr_arb u_wrr_arb (
    .clk          (clk),
    .rst_n        (rst_n),
    .eligible     (eligible),
    .cfg_weight   (cfg_weight),
    .grant_any    (grant_any),
    .grant_onehot (grant_onehot),
    .grant_vc     (grant_pick)
  );

  txs_credit_pool u_credit_pool (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_link_en    (cfg_link_en),
    .rx_crd_inc     (rx_crd_inc),
    .crd_load_valid (crd_load_valid),
    .crd_load_vc    (crd_load_vc),
    .crd_load_value (crd_load_value),
    .take           (grant_onehot),
    .credit_ok      (credit_ok),
    .crd_count      (crd_count)
  );

  // Replay reads and grants never meet, because eligibility requires
  // rep_busy low and rep_req is only raised while it is high.
  assign rep_go = rep_req & any_avail;
  assign rep_sublink = chosen_index;

  wire       flit_now = grant_any | rep_go;
  wire [3:0] sublink_take = {4{flit_now}} & chosen;

  // GRANT REGISTER
  reg  [7:0] seq;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_vc <= 3'd0;
      grant_seq <= 8'd0;
      grant_sublink <= 2'd0;
      seq <= 8'd0;
    end else begin
      grant_valid <= grant_any;
      grant_vc <= grant_pick;
      grant_seq <= seq;
      grant_sublink <= chosen_index;
      if (grant_any) begin
        seq <= seq + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stripe <= 2'd0;
    end else if (flit_now) begin
      stripe <= chosen_index + 2'd1;
    end
  end

  // QUEUE COUNTS
  genvar v;

  generate
    for (v = 0; v < 8; v = v + 1) begin : g_queue
      reg  [4:0] count;
      wire [4:0] base = count + {4'd0, enq_valid & (enq_vc == v)};
      wire [4:0] base_less = base - 5'd1;

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 5'd0;
          queued[v] <= 1'b0;
        end else if (grant_onehot[v]) begin
          count <= base_less;
          queued[v] <= (base > 5'd1);
        end else begin
          count <= base;
          queued[v] <= (base != 5'd0);
        end
      end
    end
  endgenerate

  // FIFO RESERVATIONS
  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_room
      reg  [2:0] reserved;
      wire [2:0] base = reserved - {2'd0, fifo_free[k] & (reserved != 3'd0)};
      wire [2:0] base_more = base + 3'd1;

      always @(posedge clk) begin
        if (!rst_n || fifo_wr_rst[k]) begin
          reserved <= 3'd0;
        end else if (sublink_take[k]) begin
          reserved <= base_more;
        end else begin
          reserved <= base;
        end
      end

      always @(posedge clk) begin
        if (!rst_n || !rst_early_n || fifo_wr_rst[k]) begin
          room[k] <= 1'b0;
        end else if (sublink_take[k]) begin
          room[k] <= (base_more < FIFO_DEPTH);
        end else begin
          room[k] <= (base < FIFO_DEPTH);
        end
      end
    end
  endgenerate

endmodule
