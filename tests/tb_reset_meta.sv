// Core reset synchronizer and ingress with a first stage that resolves late.
module tb_reset_meta;

  parameter int EARLY_STAGE = 2;   // synchronizer stage wired to the ingress rst_early_n
  parameter int CYCLES = 60000;

  logic         clk = 1'b0;
  logic         reset_pin_n = 1'b0;
  logic         fab_valid = 1'b0;
  logic [2:0]   fab_vc = 3'd0;
  logic [255:0] fab_data = '0;
  wire  [7:0]   fab_ready;
  logic         grant_valid = 1'b0;
  logic [2:0]   grant_vc = 3'd0;
  wire          enq_valid;
  wire  [2:0]   enq_vc;
  wire          rst_early_n;
  wire          rst_n;
  wire          ingress_early_n;
  wire  [15:0]  cnt_vc_mismatch;

  always #5 clk = ~clk;

  txs_reset_sync u_sync (
    .clk         (clk),
    .reset_pin_n (reset_pin_n),
    .rst_early_n (rst_early_n),
    .rst_n       (rst_n)
  );

  assign ingress_early_n = (EARLY_STAGE == 1) ? u_sync.stage1 : rst_early_n;

  txs_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_early_n     (ingress_early_n),
    .scan_en         (1'b0),
    .fab_valid       (fab_valid),
    .fab_vc          (fab_vc),
    .fab_data        (fab_data),
    .fab_ready       (fab_ready),
    .grant_valid     (grant_valid),
    .grant_vc        (grant_vc),
    .enq_valid       (enq_valid),
    .enq_vc          (enq_vc),
    .q_we            (),
    .q_waddr         (),
    .q_wdata         (),
    .q_re            (),
    .q_raddr         (),
    .cnt_vc_mismatch (cnt_vc_mismatch)
  );

  int errors = 0;
  int resets = 0;
  int forced = 0;
  int short_lows = 0;
  int accepted = 0;
  int ready_cycles = 0;
  int queued [8];

  // CHECKS AT EACH EDGE
  // Values read here are those of the cycle that the edge closes.
  bit reset_edge = 1'b1;
  bit [2:0] stage1_history = 3'b000;

  always @(posedge clk) begin
    if (fab_ready != 8'h00 && (!rst_n || reset_edge)) begin
      $error("fab_ready %02h while the ingress logic is in reset", fab_ready);
      errors++;
    end
    if (fab_valid && fab_ready[fab_vc] && !rst_n) begin
      $error("flit accepted on VC %0d at an edge that resets the ingress", fab_vc);
      errors++;
    end
    if (fab_valid && fab_ready[fab_vc] && rst_n)
      accepted++;
    if (fab_ready != 8'h00)
      ready_cycles++;
    reset_edge = !rst_n;

    stage1_history = {stage1_history[1:0], u_sync.stage1};
    if (stage1_history == 3'b101)
      short_lows++;

    // queue stand-in: flits enter a cycle after they move
    if (!rst_n) begin
      foreach (queued[v])
        queued[v] = 0;
    end else begin
      if (enq_valid)
        queued[enq_vc]++;
      if (grant_valid)
        queued[grant_vc]--;
    end
    foreach (queued[v])
      if (queued[v] > 16) begin
        $error("VC %0d holds %0d flits", v, queued[v]);
        errors++;
      end
  end

  // STIMULUS
  // A pin change is seen by the first stage one edge late at random, which is how a metastable
  // flop that resolves to the old value looks to the stages behind it.
  int hold = 20;
  bit release_due = 1'b0;
  bit [7:0] candidates;

  always @(negedge clk) begin
    if (release_due) begin
      release u_sync.stage1;
      release_due = 1'b0;
    end

    hold--;
    if (hold == 0) begin
      if (reset_pin_n)
        resets++;
      if ($urandom_range(1, 0) == 1) begin
        if (reset_pin_n)
          force u_sync.stage1 = 1'b1;
        else
          force u_sync.stage1 = 1'b0;
        release_due = 1'b1;
        forced++;
      end
      reset_pin_n = !reset_pin_n;
      if (!reset_pin_n)
        hold = $urandom_range(6, 2);
      else if ($urandom_range(9, 0) == 0)
        hold = $urandom_range(200, 40);
      else
        hold = $urandom_range(30, 1);
    end

    fab_valid = $urandom_range(9, 0) != 0;
    fab_vc = 3'($urandom_range(7, 0));
    for (int w = 0; w < 8; w++)
      fab_data[32*w +: 32] = $urandom();

    grant_valid = 1'b0;
    candidates = '0;
    foreach (queued[v])
      candidates[v] = queued[v] > 0;
    if (rst_n && candidates != 0 && $urandom_range(1, 0) == 1) begin
      do
        grant_vc = 3'($urandom_range(7, 0));
      while (!candidates[grant_vc]);
      grant_valid = 1'b1;
    end
  end

  initial begin
    repeat (CYCLES) @(posedge clk);
    $display("resets %0d, late first stage %0d, one-cycle lows at stage 1 %0d, flits accepted %0d, cycles with fab_ready %0d",
             resets, forced, short_lows, accepted, ready_cycles);
    if (short_lows == 0 || accepted < 1000 || ready_cycles < 1000) begin
      $error("stimulus too weak");
      errors++;
    end
    if (errors != 0)
      $fatal(1, "tb_reset_meta: %0d errors", errors);
    $display("tb_reset_meta: pass");
    $finish;
  end

endmodule
