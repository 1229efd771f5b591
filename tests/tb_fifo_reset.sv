// Egress FIFO pairs and gearboxes through core and tx resets at each phase of the other clock.
module tb_fifo_reset;

  parameter real CORE_PERIOD = 1176.4706;    // ps
  parameter real PHASE_STEP = 5.0;           // ps
  parameter int  TX_SET = 7;                 // tx_clk at bit 0: 1280 ps, 1: 0.39 and 2: 3.95 x core_clk

  localparam int  LANES = 2;
  localparam int  DEPTHS [LANES] = '{7, 4};
  localparam real CORE_RESET_LENGTH = 40000.0;
  localparam real TX_RESET_LENGTH = 20000.0;
  localparam int  AFTER_RESET = 3;           // flits written after each reset
  localparam int  WAIT_LIMIT = 4000;         // core_clk cycles

  // CLOCKS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  real  tx_period = 1280.0;
  real  core_next = 0.0;
  real  tx_next = 1280.0;
  bit   tx_retime = 1'b0;
  real  tx_retime_at = 0.0;

  // Edges are placed from absolute times, so the periods keep their fractions of a ps.
  initial forever begin
    core_next = core_next + CORE_PERIOD;
    #(core_next - $realtime) core_clk = 1'b1;
    #(core_next + CORE_PERIOD / 2.0 - $realtime) core_clk = 1'b0;
  end

  // A retime moves the next rising edge later to set the phase against core_clk. It only
  // stretches a low phase, which the logic sees as one slow cycle.
  initial forever begin
    #(tx_next - $realtime) tx_clk = 1'b1;
    #(tx_next + tx_period / 2.0 - $realtime) tx_clk = 1'b0;
    if (tx_retime) begin
      tx_next = tx_retime_at;
      tx_retime = 1'b0;
    end else begin
      tx_next = tx_next + tx_period;
    end
  end

  // RESETS
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  wire  core_rst_early_n;
  wire  core_rst_sync_n;
  wire  tx_rst_sync_n;

  txs_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_sync_n)
  );

  txs_reset_sync u_tx_rst_sync (
    .clk         (tx_clk),
    .reset_pin_n (tx_rst_n),
    .rst_early_n (),
    .rst_n       (tx_rst_sync_n)
  );

  // LANE STATE
  int             errors = 0;
  int             target [LANES] = '{default: 0};
  int             written [LANES] = '{default: 0};
  int             started [LANES] = '{default: 0};
  int             reserved [LANES] = '{default: 0};
  bit             quiet [LANES] = '{default: 1'b1};   // no flit may start, no slot be freed
  wire [LANES-1:0] fifo_wr_rst;
  wire [LANES-1:0] sl_valid;
  bit             lone_reset = 1'b0;
  string          reset_name = "";
  string          trial_text = "";

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  function automatic logic [63:0] beat_word(input int lane, input int tag, input int beat);
    return {24'(tag), 4'(beat), 4'(lane), 32'(tag) * 32'h9E3779B1 ^ 32'(beat)};
  endfunction

  function automatic logic [255:0] flit(input int lane, input int tag);
    return {beat_word(lane, tag, 3), beat_word(lane, tag, 2), beat_word(lane, tag, 1),
            beat_word(lane, tag, 0)};
  endfunction

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int DEPTH = DEPTHS[lane];

    logic         wr_valid = 1'b0;
    logic [255:0] wr_data = '0;
    wire          fifo_free;
    wire          rd_take;
    wire          rd_valid;
    wire  [255:0] rd_data;
    wire  [63:0]  sl_data;

    txs_egress_fifo #(
      .FIFO_DEPTH (DEPTH)
    ) u_fifo (
      .wr_clk         (core_clk),
      .wr_rst_n       (core_rst_sync_n),
      .wr_rst_early_n (core_rst_early_n),
      .scan_en        (1'b0),
      .wr_valid       (wr_valid),
      .wr_data        (wr_data),
      .fifo_free      (fifo_free),
      .fifo_wr_rst    (fifo_wr_rst[lane]),
      .rd_clk         (tx_clk),
      .rd_rst_n       (tx_rst_sync_n),
      .rd_take        (rd_take),
      .rd_valid       (rd_valid),
      .rd_data        (rd_data)
    );

    txs_gearbox u_gearbox (
      .clk      (tx_clk),
      .rst_n    (tx_rst_sync_n),
      .rd_valid (rd_valid),
      .rd_data  (rd_data),
      .rd_take  (rd_take),
      .sl_data  (sl_data),
      .sl_valid (sl_valid[lane])
    );

    // WRITER
    // Room is counted as the scheduler counts its reservations, and gaps are left at random.
    // With both resets the core reset clears the reservations at its edge 4, so a slot counted
    // free before the write hold does no harm there and is not reported.
    always @(posedge core_clk) begin
      automatic int base = fifo_wr_rst[lane] ? 0 : reserved[lane] - int'(fifo_free && reserved[lane] != 0);

      if (fifo_free && reserved[lane] == 0 && (lone_reset || !quiet[lane])) begin
        if (quiet[lane])
          fail($sformatf("fifo_free pulse for a slot freed by the %s, %s, depth %0d",
                         reset_name, trial_text, DEPTH));
        else
          fail($sformatf("fifo_free pulse with no slot in use, %s, depth %0d", trial_text, DEPTH));
      end

      if (wr_valid) begin
        if (!u_fifo.write_enable)
          fail($sformatf("write of tag %0d refused by the FIFO, %s, depth %0d",
                         written[lane], trial_text, DEPTH));
        quiet[lane] = 1'b0;
        written[lane]++;
      end
      reserved[lane] = base + int'(wr_valid);

      if (!fifo_wr_rst[lane] && written[lane] < target[lane] && reserved[lane] < DEPTH
          && $urandom_range(3, 0) != 0) begin
        wr_valid <= 1'b1;
        wr_data <= flit(lane, written[lane]);
      end else begin
        wr_valid <= 1'b0;
      end
    end

    // RECEIVER
    int tag_now = 0;
    int beat_now = 0;

    always @(posedge tx_clk) begin
      if (sl_valid[lane] && u_gearbox.beats_left == 2'd3) begin
        tag_now = int'(sl_data[63:40]);
        beat_now = 0;
        if (quiet[lane])
          fail($sformatf("stale flit started on the idle sublink after the %s, %s, depth %0d, tag %0d",
                         reset_name, trial_text, DEPTH, tag_now));
        else if (started[lane] >= written[lane] || tag_now != started[lane])
          fail($sformatf("flit tag %0d started on the sublink, expected tag %0d, %s, depth %0d",
                         tag_now, started[lane], trial_text, DEPTH));
        started[lane]++;
      end
      if (sl_valid[lane]) begin
        if (sl_data != beat_word(lane, tag_now, beat_now))
          fail($sformatf("beat %0d of flit tag %0d differs, %s, depth %0d",
                         beat_now, tag_now, trial_text, DEPTH));
        beat_now++;
      end
    end
  end

  // WAITS
  task automatic wait_ready();
    int cycles = 0;
    while (fifo_wr_rst != '0 && cycles < WAIT_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (fifo_wr_rst != '0)
      fail($sformatf("FIFO still in reset %0d cycles after the %s, %s", WAIT_LIMIT, reset_name, trial_text));
  endtask

  function automatic bit lane_idle(input int lane);
    return written[lane] == target[lane] && started[lane] == written[lane] && reserved[lane] == 0
           && !sl_valid[lane];
  endfunction

  task automatic wait_idle();
    int cycles = 0;
    bit idle = 1'b0;
    while (!idle && cycles < WAIT_LIMIT) begin
      @(posedge core_clk);
      cycles++;
      idle = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        idle &= lane_idle(lane);
    end
    for (int lane = 0; lane < LANES; lane++)
      if (!lane_idle(lane))
        fail($sformatf("%0d of %0d flits delivered, %0d slots still reserved, after the %s, %s, depth %0d",
                       started[lane], target[lane], reserved[lane], reset_name, trial_text, DEPTHS[lane]));
    repeat (4) @(posedge tx_clk);
  endtask

  // TRIAL
  // The pin falls a quarter period after an edge of its own clock, and the other clock is
  // retimed so that the fall comes the given phase after one of its rising edges.
  int trials = 0;

  task automatic trial(input bit core_kind, input real phase);
    real core_edge;
    real fall;
    string pin;
    string other;

    reset_name = "core and tx resets";
    trial_text = $sformatf("tx_clk %.1f ps, core_clk %.1f ps", tx_period, CORE_PERIOD);
    for (int lane = 0; lane < LANES; lane++)
      quiet[lane] = 1'b1;
    lone_reset = 1'b0;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    wait_ready();

    // traffic, leaving each Johnson pointer at a non-zero state
    for (int lane = 0; lane < LANES; lane++) begin
      int span = 2 * DEPTHS[lane];
      target[lane] = written[lane] + 1 + trials % (span - 1) + span * (trials % 2);
    end
    wait_idle();

    // reset at the phase
    @(posedge tx_clk);
    core_edge = $ceil(($realtime + 2.0 * tx_period) / CORE_PERIOD) * CORE_PERIOD;
    if (core_kind) begin
      fall = core_edge + CORE_PERIOD / 4.0;
      tx_retime_at = fall - phase;
    end else begin
      fall = core_edge + phase;
      tx_retime_at = fall - tx_period / 4.0;
    end
    tx_retime = 1'b1;
    pin = core_kind ? "core_rst_n" : "tx_rst_n";
    other = core_kind ? "tx_clk" : "core_clk";
    #(fall - $realtime);
    reset_name = core_kind ? "core reset" : "tx reset";
    trial_text = $sformatf("tx_clk %.1f ps, core_clk %.1f ps, %s fell %.0f ps after a %s edge",
                           tx_period, CORE_PERIOD, pin, phase, other);
    lone_reset = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      quiet[lane] = 1'b1;
    if (core_kind) begin
      core_rst_n = 1'b0;
      #(CORE_RESET_LENGTH);
    end else begin
      tx_rst_n = 1'b0;
      #(TX_RESET_LENGTH);
    end
    if (fifo_wr_rst != '1)
      fail($sformatf("write half not held at the end of the %s, %s", reset_name, trial_text));
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    wait_ready();

    // traffic after the reset
    for (int lane = 0; lane < LANES; lane++)
      target[lane] = written[lane] + AFTER_RESET;
    wait_idle();
    trials++;
  endtask

  task automatic sweep(input real period);
    int core_phases;
    int tx_phases;

    @(posedge tx_clk);
    tx_retime_at = $realtime + tx_period + period;
    tx_retime = 1'b1;
    tx_period = period;

    core_phases = $rtoi($ceil(period / PHASE_STEP));
    for (int p = 0; p < core_phases; p++)
      trial(1'b1, period * p / core_phases);

    tx_phases = $rtoi($ceil(CORE_PERIOD / PHASE_STEP));
    for (int p = 0; p < tx_phases; p++)
      trial(1'b0, CORE_PERIOD * p / tx_phases);

    $display("tx_clk %.1f ps, core_clk %.1f ps: %0d core resets %.1f ps apart, %0d tx resets %.1f ps apart",
             period, CORE_PERIOD, core_phases, period / core_phases, tx_phases, CORE_PERIOD / tx_phases);
  endtask

  initial begin
    if (TX_SET[0])
      sweep(1280.0);
    if (TX_SET[1])
      sweep(CORE_PERIOD / 0.39);
    if (TX_SET[2])
      sweep(CORE_PERIOD / 3.95);
    $display("%0d trials, %0d and %0d flits delivered", trials, started[0], started[1]);
    if (errors != 0)
      $fatal(1, "tb_fifo_reset: %0d errors", errors);
    $display("tb_fifo_reset: pass");
    $finish;
  end

endmodule
