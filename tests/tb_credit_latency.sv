// Credit return to grant latency of the scheduler.
module tb_credit_latency;

  parameter int RETURN_DELAY = 0;   // extra cycles in front of rx_crd_inc
  parameter int LIMIT = 4;

  localparam logic [2:0] VC = 3'd3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_early_n = 1'b0;
  logic        enq_valid = 1'b0;
  logic [2:0]  enq_vc = 3'd0;
  logic [31:0] crd_return = 32'd0;
  logic [31:0] rx_crd_inc;
  logic        grant_valid;
  logic [2:0]  grant_vc;
  logic [7:0]  grant_seq;
  logic [1:0]  grant_sublink;
  logic        rep_go;
  logic [1:0]  rep_sublink;
  logic [79:0] crd_count;

  always #5 clk = ~clk;

  // SLOW RETURN STAND-IN
  logic [31:0] return_line [0:RETURN_DELAY];

  assign return_line[0] = crd_return;

  for (genvar d = 1; d <= RETURN_DELAY; d++) begin : g_delay
    always @(posedge clk) return_line[d] <= return_line[d-1];
  end

  assign rx_crd_inc = return_line[RETURN_DELAY];

  txs_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_early_n    (rst_early_n),
    .scan_en        (1'b0),
    .enq_valid      (enq_valid),
    .enq_vc         (enq_vc),
    .cfg_link_en    (1'b1),
    .cfg_mask       (4'b0000),
    .cfg_weight     ({8{4'd1}}),
    .crd_load_valid (1'b0),
    .crd_load_vc    (3'd0),
    .crd_load_value (10'd0),
    .rx_crd_inc     (rx_crd_inc),
    .fifo_free      (4'b0000),
    .fifo_wr_rst    (4'b0000),
    .rep_busy       (1'b0),
    .nack_block     (1'b0),
    .window_full    (1'b0),
    .rep_req        (1'b0),
    .grant_valid    (grant_valid),
    .grant_vc       (grant_vc),
    .grant_seq      (grant_seq),
    .grant_sublink  (grant_sublink),
    .rep_go         (rep_go),
    .rep_sublink    (rep_sublink),
    .crd_count      (crd_count)
  );

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  int errors = 0;
  int latency = 0;

  initial begin
    repeat (3) tick();
    rst_early_n = 1'b1;
    tick();
    rst_n = 1'b1;
    repeat (3) tick();

    // QUEUED FLIT, NO CREDIT
    enq_valid = 1'b1;
    enq_vc = VC;
    tick();
    enq_valid = 1'b0;
    repeat (8) begin
      tick();
      if (grant_valid) begin
        $error("grant without credit");
        errors++;
      end
    end

    // ONE CREDIT RETURNED, SAMPLED AT EDGE 1
    crd_return[4*VC +: 4] = 4'd1;
    for (int edge_index = 1; edge_index <= 12; edge_index++) begin
      tick();
      crd_return = 32'd0;
      if (grant_valid && latency == 0) begin
        latency = edge_index;
        if (grant_vc != VC) begin
          $error("grant to VC %0d, expected %0d", grant_vc, VC);
          errors++;
        end
      end
    end

    tick();
    if (crd_count[10*VC +: 10] != 10'd0) begin
      $error("credit count %0d after the grant", crd_count[10*VC +: 10]);
      errors++;
    end

    if (latency == 0) begin
      $display("LATENCY credit_to_grant none");
      $error("no grant after the credit return");
      errors++;
    end else begin
      $display("LATENCY credit_to_grant %0d", latency);
      if (latency > LIMIT) begin
        $error("credit_to_grant %0d exceeds %0d", latency, LIMIT);
        errors++;
      end
    end

    if (errors != 0) begin
      $fatal(1, "tb_credit_latency: %0d errors", errors);
    end
    $display("tb_credit_latency: pass");
    $finish;
  end

endmodule
