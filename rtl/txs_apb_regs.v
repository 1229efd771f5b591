// APB slave on pclk with a four-phase handshake to the core register file.
module txs_apb_regs (
  input  wire        pclk,
  input  wire        apb_rst_n,
  input  wire [11:0] apb_addr,
  input  wire        apb_sel,
  input  wire        apb_enable,
  input  wire        apb_write,
  input  wire [31:0] apb_wdata,
  output reg  [31:0] apb_rdata,
  output reg         apb_ready,
  output reg         apb_slverr,

  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_early_n,
  input  wire        handshake_rst_n,
  input  wire        scan_en,

  input  wire [79:0] crd_count,
  input  wire [8:0]  stat_outstanding,
  input  wire        stat_replay,
  input  wire [15:0] cnt_vc_mismatch,
  input  wire [15:0] cnt_ack_ignored,
  input  wire [15:0] cnt_nack_ignored,
  input  wire [15:0] cnt_replay,
  input  wire [15:0] cnt_timeout,
  output wire [4:0]  cnt_clear,
  input  wire [3:0]  flit_event,

  output reg         cfg_link_en,
  output reg  [3:0]  cfg_mask,
  output reg  [15:0] cfg_timeout,
  output reg  [31:0] cfg_weight,
  output reg         crd_load_valid,
  output reg  [2:0]  crd_load_vc,
  output reg  [9:0]  crd_load_value
);

  // PCLK SIDE
  reg         request;
  reg  [9:0]  request_index;
  reg         request_write;
  reg  [15:0] request_wdata;
  wire        ack_sync;
  wire        start;
  reg         ack;
  reg  [31:0] core_rdata;
  reg         core_error;

  // The acknowledge synchronizer resets to 1, so after presetn the slave
  // waits until the core side is seen idle before it starts an access.
  txs_sync #(.WIDTH(1), .RESET_VALUE(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign start = apb_sel & ~request & ~ack_sync & ~apb_ready;

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      request    <= 1'b0;
      apb_ready  <= 1'b0;
      apb_rdata  <= 32'd0;
      apb_slverr <= 1'b0;
    end else if (request && ack_sync) begin
      request    <= 1'b0;
      apb_ready  <= 1'b1;
      apb_rdata  <= core_rdata;
      apb_slverr <= core_error;
    end else begin
      request    <= request | start;
      apb_ready  <= 1'b0;
      apb_rdata  <= 32'd0;
      apb_slverr <= 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      request_index <= 10'd0;
      request_write <= 1'b0;
      request_wdata <= 16'd0;
    end else if (start) begin
      request_index <= apb_addr[11:2];
      request_write <= apb_write;
      request_wdata <= apb_wdata[15:0];
    end
  end

  // CORE SIDE HANDSHAKE
  // The request synchronizer leaves the handshake reset at 0, so the core
  // side is armed at the first edge after the release and then serves a
  // request that the pclk side still holds. The presetn minimum makes sure
  // that the pclk side has dropped a request of before the reset by then.
  wire        request_sync;
  wire        go;
  reg         armed;
  reg         perform;
  reg  [9:0]  access_index;
  reg         access_write;
  reg  [15:0] access_wdata;

  txs_sync #(.WIDTH(1), .RESET_VALUE(0)) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign go = request_sync & armed & ~ack & ~perform;

  always @(posedge clk) begin
    if (!handshake_rst_n) begin
      armed   <= 1'b0;
      perform <= 1'b0;
      ack     <= 1'b0;
    end else begin
      perform <= go;
      if (!request_sync) begin
        armed <= 1'b1;
        ack   <= 1'b0;
      end else if (perform) begin
        ack   <= 1'b1;
      end
    end
  end

  // Request fields are held stable on pclk while request is high.
  always @(posedge clk) begin
    if (!handshake_rst_n) begin
      access_index <= 10'd0;
      access_write <= 1'b0;
      access_wdata <= 16'd0;
    end else if (go) begin
      access_index <= request_index;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // ADDRESS DECODE
  wire core_ready;
  wire index_valid;
  wire is_credit;
  wire is_weight;
  wire write_strobe;

  assign core_ready   = rst_n & rst_early_n;
  assign is_credit    = (access_index[9:3] == 7'd2);
  assign is_weight    = (access_index[9:3] == 7'd3);
  assign index_valid  = (access_index < 10'd13) | is_credit | is_weight;
  assign write_strobe = perform & access_write & core_ready & index_valid;

  // COUNTER CLEAR
  // A write to one of the five event counters (0x010 to 0x020) clears it at
  // the edge of the write, ahead of an event at that edge.
  genvar counter;

  generate
    for (counter = 0; counter < 5; counter = counter + 1) begin : g_clear
      assign cnt_clear[counter] = write_strobe & (access_index == 10'd4 + counter);
    end
  endgenerate

  // SUBLINK FLIT COUNTERS
  // Indexes 9 to 12 (0x024 to 0x030). Each counter has its own clock gate,
  // and a write clears it ahead of an event at the same edge.
  reg  [63:0] sublink_flits;
  wire [3:0]  flits_clear;
  wire [3:0]  flits_clk;
  genvar      sublink;

  generate
    for (sublink = 0; sublink < 4; sublink = sublink + 1) begin : g_flits
      assign flits_clear[sublink] = write_strobe & (access_index == 10'd9 + sublink);

      txs_clock_gate u_flits_gate (
        .clk     (clk),
        .enable  (flit_event[sublink] | flits_clear[sublink] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (flits_clk[sublink])
      );

      always @(posedge flits_clk[sublink]) begin
        if (!rst_n) begin
          sublink_flits[16*sublink +: 16] <= 16'd0;
        end else if (flits_clear[sublink]) begin
          sublink_flits[16*sublink +: 16] <= 16'd0;
        end else if (flit_event[sublink] && (sublink_flits[16*sublink +: 16] != 16'hFFFF)) begin
          sublink_flits[16*sublink +: 16] <= sublink_flits[16*sublink +: 16] + 16'd1;
        end
      end
    end
  endgenerate

  // REGISTER FILE
  wire    regfile_clk;
  integer vc;

  txs_clock_gate u_regfile_gate (
    .clk     (clk),
    .enable  (write_strobe | ~rst_n),
    .scan_en (scan_en),
    .gclk    (regfile_clk)
  );

  always @(posedge regfile_clk) begin
    if (!rst_n) begin
      cfg_link_en <= 1'b0;
      cfg_mask    <= 4'd0;
      cfg_timeout <= 16'h0400;
      cfg_weight  <= {8{4'd1}};
    end else if (write_strobe) begin
      if (access_index == 10'd0) begin
        cfg_link_en <= access_wdata[0];
      end
      if (access_index == 10'd1) begin
        cfg_mask <= access_wdata[3:0];
      end
      if (access_index == 10'd2) begin
        cfg_timeout <= access_wdata[15:0];
      end
      for (vc = 0; vc < 8; vc = vc + 1) begin
        if (is_weight && access_index[2:0] == vc[2:0]) begin
          cfg_weight[4*vc +: 4] <= access_wdata[3:0];
        end
      end
    end
  end

  // CREDIT LOAD
  always @(posedge clk) begin
    if (!rst_n) begin
      crd_load_valid <= 1'b0;
      crd_load_vc    <= 3'd0;
      crd_load_value <= 10'd0;
    end else begin
      crd_load_valid <= write_strobe & is_credit;
      crd_load_vc    <= access_index[2:0];
      crd_load_value <= access_wdata[9:0];
    end
  end

  // READ DATA
  reg [31:0] read_value;

  always @(*) begin
    case (access_index)
      10'd0:   read_value = {31'd0, cfg_link_en};
      10'd1:   read_value = {28'd0, cfg_mask};
      10'd2:   read_value = {16'd0, cfg_timeout};
      10'd3:   read_value = {21'd0, cfg_link_en, stat_replay, stat_outstanding};
      10'd4:   read_value = {16'd0, cnt_vc_mismatch};
      10'd5:   read_value = {16'd0, cnt_ack_ignored};
      10'd6:   read_value = {16'd0, cnt_nack_ignored};
      10'd7:   read_value = {16'd0, cnt_replay};
      10'd8:   read_value = {16'd0, cnt_timeout};
      10'd9:   read_value = {16'd0, sublink_flits[15:0]};
      10'd10:  read_value = {16'd0, sublink_flits[31:16]};
      10'd11:  read_value = {16'd0, sublink_flits[47:32]};
      10'd12:  read_value = {16'd0, sublink_flits[63:48]};
      default: read_value = 32'd0;
    endcase
    if (is_credit) begin
      read_value = {22'd0, crd_count[10*access_index[2:0]+:10]};
    end
    if (is_weight) begin
      read_value = {28'd0, cfg_weight[4*access_index[2:0]+:4]};
    end
  end

  always @(posedge clk) begin
    if (!handshake_rst_n) begin
      core_rdata <= 32'd0;
      core_error <= 1'b0;
    end else if (perform) begin
      core_rdata <= core_ready ? read_value : 32'd0;
      core_error <= ~core_ready | ~index_valid;
    end
  end

endmodule
