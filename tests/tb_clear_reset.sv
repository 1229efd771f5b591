// Counter clear over APB that meets the start of a core reset, at each core_clk offset.
module tb_clear_reset;

  parameter bit KEEP_COUNT = 1'b0;   // counters hold their value through the core reset

  localparam longint CORE_HALF = 588;
  localparam longint CORE_PERIOD = 2 * CORE_HALF;
  localparam longint APB_HALF = 5000;
  localparam int FIRST_EDGE = -3;
  localparam int LAST_EDGE = 7;
  localparam int ACCESS_LIMIT = 20;
  localparam int TIMEOUT_VALUE = 5;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF) pclk = ~pclk;

  wire core_rst_early_n;
  wire core_rst_sync_n;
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

  // APB AND REGISTER FILE
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  wire         cfg_link_en;
  wire  [15:0] cfg_timeout;
  wire  [8:0]  stat_outstanding;
  wire         stat_replay;
  wire  [4:0]  cnt_clear;
  wire  [15:0] cnt_vc_mismatch;
  wire  [15:0] cnt_ack_ignored;
  wire  [15:0] cnt_nack_ignored;
  wire  [15:0] cnt_replay;
  wire  [15:0] cnt_timeout;

  txs_apb_regs u_regs (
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
    .scan_en          (1'b0),
    .crd_count        (80'd0),
    .stat_outstanding (stat_outstanding),
    .stat_replay      (stat_replay),
    .cnt_vc_mismatch  (cnt_vc_mismatch),
    .cnt_ack_ignored  (cnt_ack_ignored),
    .cnt_nack_ignored (cnt_nack_ignored),
    .cnt_replay       (cnt_replay),
    .cnt_timeout      (cnt_timeout),
    .cnt_clear        (cnt_clear),
    .cfg_link_en      (cfg_link_en),
    .cfg_mask         (),
    .cfg_timeout      (cfg_timeout),
    .cfg_weight       (),
    .crd_load_valid   (),
    .crd_load_vc      (),
    .crd_load_value   ()
  );

  // COUNTING UNITS
  logic         fab_valid = 1'b0;
  logic [2:0]   fab_vc = 3'd0;
  logic [255:0] fab_data = '0;
  wire  [7:0]   fab_ready;
  wire          enq_valid;
  wire  [2:0]   enq_vc;
  logic         drain_valid = 1'b0;
  logic [2:0]   drain_vc = 3'd0;

  txs_ingress u_ingress (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .rst_early_n     (core_rst_early_n),
    .scan_en         (1'b0),
    .fab_valid       (fab_valid),
    .fab_vc          (fab_vc),
    .fab_data        (fab_data),
    .fab_ready       (fab_ready),
    .grant_valid     (drain_valid),
    .grant_vc        (drain_vc),
    .enq_valid       (enq_valid),
    .enq_vc          (enq_vc),
    .q_we            (),
    .q_waddr         (),
    .q_wdata         (),
    .q_re            (),
    .q_raddr         (),
    .cnt_clear       (cnt_clear[0]),
    .cnt_vc_mismatch (cnt_vc_mismatch)
  );

  // Each queued flit is read out in the cycle after it is written, so the queues never fill and
  // mismatched flits keep moving.
  always @(posedge core_clk) begin
    drain_valid <= enq_valid;
    drain_vc <= enq_vc;
  end

  logic       rx_ack_valid = 1'b0;
  logic [7:0] rx_ack_seq = 8'd0;
  logic       rx_nack_valid = 1'b0;
  logic [7:0] rx_nack_seq = 8'd0;
  logic       grant_valid = 1'b0;
  logic [7:0] grant_seq = 8'd0;

  txs_replay u_replay (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (1'b0),
    .cfg_link_en      (cfg_link_en),
    .cfg_timeout      (cfg_timeout),
    .rx_ack_valid     (rx_ack_valid),
    .rx_ack_seq       (rx_ack_seq),
    .rx_nack_valid    (rx_nack_valid),
    .rx_nack_seq      (rx_nack_seq),
    .grant_valid      (grant_valid),
    .grant_seq        (grant_seq),
    .rep_go           (1'b0),
    .rep_sublink      (2'd0),
    .wr_valid         (1'b0),
    .wr_seq           (8'd0),
    .wr_data          (256'd0),
    .rep_busy         (),
    .nack_block       (),
    .window_full      (),
    .rep_req          (),
    .rd_valid         (),
    .rd_sublink       (),
    .rd_data          (),
    .stat_outstanding (stat_outstanding),
    .stat_replay      (stat_replay),
    .cnt_clear        (cnt_clear[4:1]),
    .cnt_ack_ignored  (cnt_ack_ignored),
    .cnt_nack_ignored (cnt_nack_ignored),
    .cnt_replay       (cnt_replay),
    .cnt_timeout      (cnt_timeout)
  );

  // COUNTER TABLE
  string counter_name [5] = '{"VC_MISMATCH_COUNT", "ACK_IGNORED_COUNT", "NACK_IGNORED_COUNT",
                              "REPLAY_COUNT", "TIMEOUT_COUNT"};

  function automatic logic [15:0] counter_value(int counter);
    case (counter)
      0: return cnt_vc_mismatch;
      1: return cnt_ack_ignored;
      2: return cnt_nack_ignored;
      3: return cnt_replay;
      default: return cnt_timeout;
    endcase
  endfunction

  function automatic logic [11:0] counter_offset(int counter);
    return 12'h010 + 12'(4 * counter);
  endfunction

  int errors = 0;

  // EVENT TRAFFIC
  // Flits with a wrong header vc field, acknowledgments outside the window and NACKs anywhere.
  // With three flits outstanding and a short timer, replays and timeouts follow by themselves.
  bit traffic = 1'b0;

  always @(negedge core_clk) begin
    fab_valid = traffic && $urandom_range(3, 0) != 0;
    fab_vc = 3'($urandom_range(7, 0));
    fab_data = {$urandom(), $urandom(), $urandom(), $urandom(),
                $urandom(), $urandom(), $urandom(), 29'($urandom()), fab_vc + 3'd1};
    rx_ack_valid = traffic && $urandom_range(1, 0) != 0;
    rx_ack_seq = 8'($urandom_range(255, 8));
    rx_nack_valid = traffic && $urandom_range(2, 0) == 0;
    rx_nack_seq = 8'($urandom_range(255, 0));
  end

  // EDGE RECORD
  // Edge 1 of a reset is the first core_clk edge that samples core_rst_n low, and edge R the
  // first that samples it high again.
  int  core_edge = 0;
  longint last_core_edge = 0;
  bit  pin_low = 1'b0;
  int  fall_edge = 0;
  int  rise_edge = 0;
  int  perform_edge = 0;
  int  clear_edge [5] = '{0, 0, 0, 0, 0};
  logic [15:0] cleared_from [5];
  bit  [4:0] cleared = 5'b0;

  always @(posedge core_clk) begin
    core_edge++;
    last_core_edge = longint'($time);

    if (!core_rst_n && !pin_low) begin
      pin_low = 1'b1;
      fall_edge = core_edge;
    end
    if (core_rst_n && pin_low) begin
      pin_low = 1'b0;
      rise_edge = core_edge;
    end
    if (u_regs.perform)
      perform_edge = core_edge;

    for (int counter = 0; counter < 5; counter++)
      if (cleared[counter] && counter_value(counter) != 0) begin
        $error("%s reads %0d after the edge of its clear", counter_name[counter],
               counter_value(counter));
        errors++;
      end
    cleared = cnt_clear;
    for (int counter = 0; counter < 5; counter++)
      if (cnt_clear[counter]) begin
        clear_edge[counter] = core_edge;
        cleared_from[counter] = counter_value(counter);
      end

    if (cnt_clear != 0 && !(core_rst_sync_n && core_rst_early_n)) begin
      $error("clear strobe %05b while the core domain is in reset", cnt_clear);
      errors++;
    end
  end

  // BAD INPUT
  // The counters are forced to the value they had when rst_n fell, and keep it after the
  // release, as a counter whose reset term was lost would.
  logic [15:0] kept_vc_mismatch;
  logic [15:0] kept_ack_ignored;
  logic [15:0] kept_nack_ignored;
  logic [15:0] kept_replay;
  logic [15:0] kept_timeout;
  bit          keeping = 1'b0;

  always @(negedge core_clk) begin
    if (KEEP_COUNT && !core_rst_sync_n && !keeping) begin
      kept_vc_mismatch = cnt_vc_mismatch;
      kept_ack_ignored = cnt_ack_ignored;
      kept_nack_ignored = cnt_nack_ignored;
      kept_replay = cnt_replay;
      kept_timeout = cnt_timeout;
      force u_ingress.cnt_vc_mismatch = kept_vc_mismatch;
      force u_replay.cnt_ack_ignored = kept_ack_ignored;
      force u_replay.cnt_nack_ignored = kept_nack_ignored;
      force u_replay.cnt_replay = kept_replay;
      force u_replay.cnt_timeout = kept_timeout;
      keeping = 1'b1;
    end
    if (keeping && core_rst_sync_n) begin
      release u_ingress.cnt_vc_mismatch;
      release u_replay.cnt_ack_ignored;
      release u_replay.cnt_nack_ignored;
      release u_replay.cnt_replay;
      release u_replay.cnt_timeout;
      keeping = 1'b0;
    end
  end

  // APB MASTER
  // Phases are driven at the falling pclk edge and apb_ready is sampled at the rising edge. The
  // slave registers the request at the first rising edge of the setup phase when it has been
  // idle for three cycles.
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr);
    int waited = 0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_ready)
        break;
      waited++;
      if (waited > ACCESS_LIMIT)
        $fatal(1, "access to 0x%03h not complete after %0d pclk cycles", addr, ACCESS_LIMIT);
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic wait_idle();
    repeat (3) @(negedge pclk);
  endtask

  task automatic setup_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit slverr;
    wait_idle();
    apb_access(1'b1, addr, data, rdata, slverr);
    if (slverr) begin
      $error("write to 0x%03h ended with apb_slverr", addr);
      errors++;
    end
  endtask

  task automatic read_counter(input int counter, output bit [31:0] value, output bit slverr);
    wait_idle();
    apb_access(1'b0, counter_offset(counter), 32'd0, value, slverr);
  endtask

  // AIM
  // Called at the falling pclk edge that starts a setup phase, and returns the time of the core_clk
  // edge at which the access is performed. The request is registered at the next rising pclk edge,
  // two core_clk edges synchronize it, the third raises perform and a write takes effect at the
  // fourth.
  function automatic longint perform_time();
    longint request_time = longint'($time) + APB_HALF;
    longint edge_time = last_core_edge;
    while (edge_time <= request_time)
      edge_time += CORE_PERIOD;
    return edge_time + 3 * CORE_PERIOD;
  endfunction

  // TRIAL
  int hits [5][FIRST_EDGE:LAST_EDGE];
  int release_hits [1:5];

  task automatic trial(input int counter, input int aim, input int release_aim);
    bit [31:0] value;
    bit        slverr;
    bit        write_error;
    longint    fall_time;
    longint    release_time;
    int        write_at;
    int        read_at;

    // counting
    setup_write(12'h008, TIMEOUT_VALUE);
    setup_write(12'h000, 32'd1);
    @(negedge core_clk);
    for (int tag = 0; tag < 3; tag++) begin
      grant_valid = 1'b1;
      grant_seq = 8'(tag);
      @(negedge core_clk);
    end
    grant_valid = 1'b0;
    traffic = 1'b1;
    repeat (40) @(negedge core_clk);
    read_counter(counter, value, slverr);
    if (slverr || value == 0) begin
      $error("%s reads %0d before the clear (apb_slverr %0d), stimulus too weak",
             counter_name[counter], value, slverr);
      errors++;
    end

    // clearing write against the fall of core_rst_n
    wait_idle();
    fall_time = perform_time() - (longint'(aim) - 1) * CORE_PERIOD - CORE_HALF / 2;
    fork
      begin
        #(fall_time - longint'($time));
        core_rst_n = 1'b0;
        traffic = 1'b0;
      end
    join_none
    apb_access(1'b1, counter_offset(counter), $urandom(), value, write_error);
    wait (pin_low);
    write_at = perform_edge - fall_edge + 1;
    if (write_at != aim) begin
      $error("write performed at reset edge %0d, aimed at %0d", write_at, aim);
      errors++;
    end
    hits[counter][write_at]++;

    // The strobe needs both synchronizer stages high, and stage 2 is low after edge 2.
    if (write_at <= 2) begin
      if (write_error) begin
        $error("%s write at reset edge %0d ended with apb_slverr before the core domain was in reset",
               counter_name[counter], write_at);
        errors++;
      end
      if (clear_edge[counter] != perform_edge) begin
        $error("%s write at reset edge %0d gave no clear strobe", counter_name[counter], write_at);
        errors++;
      end
    end else if (!write_error) begin
      $error("%s write at reset edge %0d completed without apb_slverr in reset",
             counter_name[counter], write_at);
      errors++;
    end

    // first access after the release
    wait_idle();
    release_time = perform_time() - release_aim * CORE_PERIOD - CORE_HALF / 2;
    fork
      begin
        #(release_time - longint'($time));
        core_rst_n = 1'b1;
      end
    join_none
    apb_access(1'b0, counter_offset(counter), 32'd0, value, slverr);
    read_at = perform_edge - rise_edge;
    if (read_at != release_aim) begin
      $error("first read performed at R+%0d, aimed at R+%0d", read_at, release_aim);
      errors++;
    end
    release_hits[read_at]++;
    if (value != 0) begin
      $error("counter not cleared by the core reset: %s reads %0d", counter_name[counter], value);
      errors++;
    end
    if ((read_at >= 3) == slverr) begin
      $error("%s read at R+%0d ended with apb_slverr %0d", counter_name[counter], read_at, slverr);
      errors++;
    end

    if (write_error)
      $display("%-18s write at reset edge %0d: apb_slverr, first read at R+%0d: %0d, apb_slverr %0d",
               counter_name[counter], write_at, read_at, value, slverr);
    else
      $display("%-18s write at reset edge %0d: cleared from %0d, first read at R+%0d: %0d, apb_slverr %0d",
               counter_name[counter], write_at, cleared_from[counter], read_at, value, slverr);

    // every counter after the reset
    for (int other = 0; other < 5; other++) begin
      read_counter(other, value, slverr);
      if (slverr || value != 0) begin
        $error("counter not cleared by the core reset: %s reads %0d (apb_slverr %0d)",
               counter_name[other], value, slverr);
        errors++;
      end
    end
  endtask

  // RUN
  int trials = 0;
  int in_reset_hits = 0;

  initial begin
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(negedge pclk);

    for (int counter = 0; counter < 5; counter++)
      for (int aim = FIRST_EDGE; aim <= LAST_EDGE; aim++) begin
        trial(counter, aim, 1 + trials % 5);
        trials++;
      end

    for (int counter = 0; counter < 5; counter++)
      for (int edge_number = FIRST_EDGE; edge_number <= LAST_EDGE; edge_number++)
        if (hits[counter][edge_number] == 0) begin
          $error("%s: no write at reset edge %0d", counter_name[counter], edge_number);
          errors++;
        end
    for (int edge_number = 1; edge_number <= 5; edge_number++)
      if (release_hits[edge_number] == 0) begin
        $error("no first read at R+%0d", edge_number);
        errors++;
      end

    $display("trials %0d, writes at reset edges %0d to %0d, first reads at R+1 to R+5", trials,
             FIRST_EDGE, LAST_EDGE);
    for (int counter = 0; counter < 5; counter++)
      $display("%-18s clear strobe in the cycle in which core_rst_n falls (edge 1): %0d trial(s)",
               counter_name[counter], hits[counter][1]);
    for (int counter = 0; counter < 5; counter++)
      in_reset_hits += hits[counter][3] + hits[counter][4];
    $display("writes in the first cycle of rst_early_n low (edge 3) or rst_n low (edge 4): %0d trial(s)",
             in_reset_hits);
    $display("first read in the first cycle after the reset (R+3): %0d trial(s)", release_hits[3]);
    if (errors != 0)
      $fatal(1, "tb_clear_reset: %0d errors", errors);
    $display("tb_clear_reset: pass");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "tb_clear_reset: run not finished after 1 ms");
  end

endmodule
