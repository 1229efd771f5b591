// Transmit scheduler of one scale-up link, from fabric flits to four sublinks.
module kaimai_txs #(
  parameter FIFO_DEPTH = 7
) (
  input  wire         core_clk,
  input  wire         tx_clk,
  input  wire         pclk,

  input  wire         core_rst_n,
  input  wire         tx_rst_n,
  input  wire         presetn,

  input  wire         fab_valid,
  input  wire [2:0]   fab_vc,
  input  wire [255:0] fab_data,
  output wire [7:0]   fab_ready,

  input  wire [31:0]  rx_crd_inc,
  input  wire         rx_ack_valid,
  input  wire [7:0]   rx_ack_seq,
  input  wire         rx_nack_valid,
  input  wire [7:0]   rx_nack_seq,

  output wire [63:0]  sl0_data,
  output wire         sl0_valid,
  output wire [63:0]  sl1_data,
  output wire         sl1_valid,
  output wire [63:0]  sl2_data,
  output wire         sl2_valid,
  output wire [63:0]  sl3_data,
  output wire         sl3_valid,

  input  wire [11:0]  apb_addr,
  input  wire         apb_sel,
  input  wire         apb_enable,
  input  wire         apb_write,
  input  wire [31:0]  apb_wdata,
  output wire [31:0]  apb_rdata,
  output wire         apb_ready,
  output wire         apb_slverr,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // RESET SYNCHRONIZERS
  wire core_rst_early_n;
  wire core_rst_sync_n;
  wire tx_rst_early_n;
  wire tx_rst_sync_n;
  wire apb_rst_early_n;
  wire apb_rst_sync_n;
  wire handshake_rst_early_n;
  wire handshake_rst_sync_n;

  txs_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_sync_n)
  );

  txs_reset_sync u_tx_rst_sync (
    .clk         (tx_clk),
    .reset_pin_n (tx_rst_n),
    .rst_early_n (tx_rst_early_n),
    .rst_n       (tx_rst_sync_n)
  );

  txs_reset_sync u_apb_rst_sync (
    .clk         (pclk),
    .reset_pin_n (presetn),
    .rst_early_n (apb_rst_early_n),
    .rst_n       (apb_rst_sync_n)
  );

  txs_reset_sync u_handshake_rst_sync (
    .clk         (core_clk),
    .reset_pin_n (presetn),
    .rst_early_n (handshake_rst_early_n),
    .rst_n       (handshake_rst_sync_n)
  );

  // CONFIGURATION
  wire        cfg_link_en;
  wire [3:0]  cfg_mask;
  wire [15:0] cfg_timeout;
  wire [31:0] cfg_weight;
  wire        crd_load_valid;
  wire [2:0]  crd_load_vc;
  wire [9:0]  crd_load_value;
  wire [79:0] crd_count;
  wire [8:0]  stat_outstanding;
  wire        stat_replay;
  wire [15:0] cnt_vc_mismatch;
  wire [15:0] cnt_ack_ignored;
  wire [15:0] cnt_nack_ignored;
  wire [15:0] cnt_replay;
  wire [15:0] cnt_timeout;
  wire [4:0]  cnt_clear;
  wire [3:0]  flit_event;

  // GRANT AND REPLAY
  wire         grant_valid;
  wire [2:0]   grant_vc;
  wire [7:0]   grant_seq;
  wire [1:0]   grant_sublink;
  wire         rep_busy;
  wire         nack_block;
  wire         window_full;
  wire         rep_req;
  wire         rep_go;
  wire [1:0]   rep_sublink;
  wire         rep_rd_valid;
  wire [1:0]   rep_rd_sublink;
  wire [255:0] rep_rd_data;
  wire         stamp_wr_valid;
  wire [7:0]   stamp_wr_seq;
  wire [255:0] stamp_wr_data;
  wire         fifo_wr_valid;
  wire [1:0]   fifo_wr_sublink;
  wire [255:0] fifo_wr_data;
  wire [3:0]   fifo_free;
  wire [3:0]   fifo_wr_rst;

  assign flit_event = {4{fifo_wr_valid}} & {fifo_wr_sublink == 2'd3, fifo_wr_sublink == 2'd2,
                                            fifo_wr_sublink == 2'd1, fifo_wr_sublink == 2'd0};

  // INGRESS AND VC QUEUES
  wire         enq_valid;
  wire [2:0]   enq_vc;
  wire         q_we;
  wire [6:0]   q_waddr;
  wire [255:0] q_wdata;
  wire         q_re;
  wire [6:0]   q_raddr;
  wire [255:0] q_rdata;

  txs_ingress u_ingress (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .rst_early_n     (core_rst_early_n),
    .scan_en         (scan_en),
    .fab_valid       (fab_valid),
    .fab_vc          (fab_vc),
    .fab_data        (fab_data),
    .fab_ready       (fab_ready),
    .grant_valid     (grant_valid),
    .grant_vc        (grant_vc),
    .enq_valid       (enq_valid),
    .enq_vc          (enq_vc),
    .q_we            (q_we),
    .q_waddr         (q_waddr),
    .q_wdata         (q_wdata),
    .q_re            (q_re),
    .q_raddr         (q_raddr),
    .cnt_clear       (cnt_clear[0]),
    .cnt_vc_mismatch (cnt_vc_mismatch)
  );

  txs_vc_queue u_vc_queue (
    .clk   (core_clk),
    .we    (q_we),
    .waddr (q_waddr),
    .wdata (q_wdata),
    .re    (q_re),
    .raddr (q_raddr),
    .rdata (q_rdata)
  );

  // SCHEDULER
  txs_sched #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_sched (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .rst_early_n    (core_rst_early_n),
    .scan_en        (scan_en),
    .enq_valid      (enq_valid),
    .enq_vc         (enq_vc),
    .cfg_link_en    (cfg_link_en),
    .cfg_mask       (cfg_mask),
    .cfg_weight     (cfg_weight),
    .crd_load_valid (crd_load_valid),
    .crd_load_vc    (crd_load_vc),
    .crd_load_value (crd_load_value),
    .rx_crd_inc     (rx_crd_inc),
    .fifo_free      (fifo_free),
    .fifo_wr_rst    (fifo_wr_rst),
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

  // REPLAY BUFFER
  txs_replay u_replay (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .cfg_link_en      (cfg_link_en),
    .cfg_timeout      (cfg_timeout),
    .rx_ack_valid     (rx_ack_valid),
    .rx_ack_seq       (rx_ack_seq),
    .rx_nack_valid    (rx_nack_valid),
    .rx_nack_seq      (rx_nack_seq),
    .grant_valid      (grant_valid),
    .grant_seq        (grant_seq),
    .rep_go           (rep_go),
    .rep_sublink      (rep_sublink),
    .wr_valid         (stamp_wr_valid),
    .wr_seq           (stamp_wr_seq),
    .wr_data          (stamp_wr_data),
    .rep_busy         (rep_busy),
    .nack_block       (nack_block),
    .window_full      (window_full),
    .rep_req          (rep_req),
    .rd_valid         (rep_rd_valid),
    .rd_sublink       (rep_rd_sublink),
    .rd_data          (rep_rd_data),
    .stat_outstanding (stat_outstanding),
    .stat_replay      (stat_replay),
    .cnt_clear        (cnt_clear[4:1]),
    .cnt_ack_ignored  (cnt_ack_ignored),
    .cnt_nack_ignored (cnt_nack_ignored),
    .cnt_replay       (cnt_replay),
    .cnt_timeout      (cnt_timeout)
  );

  // STAMP AND CRC
  txs_stamp u_stamp (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .grant_valid     (grant_valid),
    .grant_vc        (grant_vc),
    .grant_seq       (grant_seq),
    .grant_sublink   (grant_sublink),
    .q_rdata         (q_rdata),
    .rep_rd_valid    (rep_rd_valid),
    .rep_rd_sublink  (rep_rd_sublink),
    .rep_rd_data     (rep_rd_data),
    .wr_valid        (stamp_wr_valid),
    .wr_seq          (stamp_wr_seq),
    .wr_data         (stamp_wr_data),
    .fifo_wr_valid   (fifo_wr_valid),
    .fifo_wr_sublink (fifo_wr_sublink),
    .fifo_wr_data    (fifo_wr_data)
  );

  // SUBLINK EGRESS
  wire [3:0]   egress_valid;
  wire [3:0]   egress_take;
  wire [255:0] egress_data0;
  wire [255:0] egress_data1;
  wire [255:0] egress_data2;
  wire [255:0] egress_data3;

  txs_egress_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_egress0 (
    .wr_clk         (core_clk),
    .wr_rst_n       (core_rst_sync_n),
    .wr_rst_early_n (core_rst_early_n),
    .scan_en        (scan_en),
    .wr_valid       (fifo_wr_valid & (fifo_wr_sublink == 2'd0)),
    .wr_data        (fifo_wr_data),
    .fifo_free      (fifo_free[0]),
    .fifo_wr_rst    (fifo_wr_rst[0]),
    .rd_clk         (tx_clk),
    .rd_rst_n       (tx_rst_sync_n),
    .rd_take        (egress_take[0]),
    .rd_valid       (egress_valid[0]),
    .rd_data        (egress_data0)
  );

  txs_egress_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_egress1 (
    .wr_clk         (core_clk),
    .wr_rst_n       (core_rst_sync_n),
    .wr_rst_early_n (core_rst_early_n),
    .scan_en        (scan_en),
    .wr_valid       (fifo_wr_valid & (fifo_wr_sublink == 2'd1)),
    .wr_data        (fifo_wr_data),
    .fifo_free      (fifo_free[1]),
    .fifo_wr_rst    (fifo_wr_rst[1]),
    .rd_clk         (tx_clk),
    .rd_rst_n       (tx_rst_sync_n),
    .rd_take        (egress_take[1]),
    .rd_valid       (egress_valid[1]),
    .rd_data        (egress_data1)
  );

  txs_egress_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_egress2 (
    .wr_clk         (core_clk),
    .wr_rst_n       (core_rst_sync_n),
    .wr_rst_early_n (core_rst_early_n),
    .scan_en        (scan_en),
    .wr_valid       (fifo_wr_valid & (fifo_wr_sublink == 2'd2)),
    .wr_data        (fifo_wr_data),
    .fifo_free      (fifo_free[2]),
    .fifo_wr_rst    (fifo_wr_rst[2]),
    .rd_clk         (tx_clk),
    .rd_rst_n       (tx_rst_sync_n),
    .rd_take        (egress_take[2]),
    .rd_valid       (egress_valid[2]),
    .rd_data        (egress_data2)
  );

  txs_egress_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_egress3 (
    .wr_clk         (core_clk),
    .wr_rst_n       (core_rst_sync_n),
    .wr_rst_early_n (core_rst_early_n),
    .scan_en        (scan_en),
    .wr_valid       (fifo_wr_valid & (fifo_wr_sublink == 2'd3)),
    .wr_data        (fifo_wr_data),
    .fifo_free      (fifo_free[3]),
    .fifo_wr_rst    (fifo_wr_rst[3]),
    .rd_clk         (tx_clk),
    .rd_rst_n       (tx_rst_sync_n),
    .rd_take        (egress_take[3]),
    .rd_valid       (egress_valid[3]),
    .rd_data        (egress_data3)
  );

  // GEARBOXES
  txs_gearbox u_gearbox0 (
    .clk      (tx_clk),
    .rst_n    (tx_rst_sync_n),
    .rd_valid (egress_valid[0]),
    .rd_data  (egress_data0),
    .rd_take  (egress_take[0]),
    .sl_data  (sl0_data),
    .sl_valid (sl0_valid)
  );

  txs_gearbox u_gearbox1 (
    .clk      (tx_clk),
    .rst_n    (tx_rst_sync_n),
    .rd_valid (egress_valid[1]),
    .rd_data  (egress_data1),
    .rd_take  (egress_take[1]),
    .sl_data  (sl1_data),
    .sl_valid (sl1_valid)
  );

  txs_gearbox u_gearbox2 (
    .clk      (tx_clk),
    .rst_n    (tx_rst_sync_n),
    .rd_valid (egress_valid[2]),
    .rd_data  (egress_data2),
    .rd_take  (egress_take[2]),
    .sl_data  (sl2_data),
    .sl_valid (sl2_valid)
  );

  txs_gearbox u_gearbox3 (
    .clk      (tx_clk),
    .rst_n    (tx_rst_sync_n),
    .rd_valid (egress_valid[3]),
    .rd_data  (egress_data3),
    .rd_take  (egress_take[3]),
    .sl_data  (sl3_data),
    .sl_valid (sl3_valid)
  );

  // APB REGISTERS
  txs_apb_regs u_apb_regs (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_sync_n),
    .apb_addr         (apb_addr),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .rst_early_n      (core_rst_early_n),
    .handshake_rst_n  (handshake_rst_sync_n),
    .scan_en          (scan_en),
    .crd_count        (crd_count),
    .stat_outstanding (stat_outstanding),
    .stat_replay      (stat_replay),
    .cnt_vc_mismatch  (cnt_vc_mismatch),
    .cnt_ack_ignored  (cnt_ack_ignored),
    .cnt_nack_ignored (cnt_nack_ignored),
    .cnt_replay       (cnt_replay),
    .cnt_timeout      (cnt_timeout),
    .cnt_clear        (cnt_clear),
    .flit_event       (flit_event),
    .cfg_link_en      (cfg_link_en),
    .cfg_mask         (cfg_mask),
    .cfg_timeout      (cfg_timeout),
    .cfg_weight       (cfg_weight),
    .crd_load_valid   (crd_load_valid),
    .crd_load_vc      (crd_load_vc),
    .crd_load_value   (crd_load_value)
  );

endmodule
