// Fabric port register, per-VC queue pointers and registered fab_ready.
module txs_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rst_early_n,
  input  wire         scan_en,

  input  wire         fab_valid,
  input  wire [2:0]   fab_vc,
  input  wire [255:0] fab_data,
  output reg  [7:0]   fab_ready,

  input  wire         grant_valid,
  input  wire [2:0]   grant_vc,

  output wire         enq_valid,
  output wire [2:0]   enq_vc,

  output wire         q_we,
  output wire [6:0]   q_waddr,
  output wire [255:0] q_wdata,
  output wire         q_re,
  output wire [6:0]   q_raddr,

  input  wire         cnt_clear,
  output reg  [15:0]  cnt_vc_mismatch
);

  integer v;

  // PORT REGISTER
  wire         port_clk;
  wire         accept;
  reg          in_valid;
  reg  [2:0]   in_vc;
  reg  [255:0] in_data;

  assign accept = fab_valid & fab_ready[fab_vc];

  txs_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (fab_valid),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always @(posedge port_clk) begin
    in_data <= fab_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_vc    <= 3'd0;
    end else begin
      in_valid <= accept;
      in_vc    <= fab_vc;
    end
  end

  // QUEUE POINTERS
  reg [3:0] tail [0:7];
  reg [3:0] head [0:7];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (v = 0; v < 8; v = v + 1) begin
        tail[v] <= 4'd0;
        head[v] <= 4'd0;
      end
    end else begin
      if (in_valid) begin
        tail[in_vc] <= tail[in_vc] + 4'd1;
      end
      if (grant_valid) begin
        head[grant_vc] <= head[grant_vc] + 4'd1;
      end
    end
  end

  // The header VC field is replaced by the port VC on the way into the queue.
  assign q_we    = in_valid;
  assign q_waddr = {in_vc, tail[in_vc]};
  assign q_wdata = {in_data[255:3], in_vc};
  assign q_re    = grant_valid;
  assign q_raddr = {grant_vc, head[grant_vc]};

  assign enq_valid = in_valid;
  assign enq_vc    = in_vc;

  // OCCUPANCY AND READY
  // Each next ready is computed for both outcomes of this cycle's transfer,
  // so the late fab_valid and fab_vc inputs only drive the final select.
  genvar vc;

  generate
    for (vc = 0; vc < 8; vc = vc + 1) begin : g_vc
      reg  [4:0] occupancy;
      wire       read_vc;
      wire       take_vc;
      wire [4:0] after_read;

      assign read_vc    = grant_valid & (grant_vc == vc);
      assign take_vc    = fab_valid & fab_ready[vc] & (fab_vc == vc);
      assign after_read = occupancy - {4'd0, read_vc};

      always @(posedge clk) begin
        if (!rst_n) begin
          occupancy <= 5'd0;
        end else begin
          occupancy <= after_read + {4'd0, take_vc};
        end
      end

      always @(posedge clk) begin
        if (!rst_n || !rst_early_n) begin
          fab_ready[vc] <= 1'b0;
        end else if (take_vc) begin
          fab_ready[vc] <= (after_read < 5'd15);
        end else begin
          fab_ready[vc] <= (after_read < 5'd16);
        end
      end
    end
  endgenerate

  // VC MISMATCH COUNT
  wire mismatch;

  assign mismatch = in_valid & (in_data[2:0] != in_vc);

  always @(posedge clk) begin
    if (!rst_n) begin
      cnt_vc_mismatch <= 16'd0;
    end else if (cnt_clear) begin
      cnt_vc_mismatch <= 16'd0;
    end else if (mismatch && (cnt_vc_mismatch != 16'hFFFF)) begin
      cnt_vc_mismatch <= cnt_vc_mismatch + 16'd1;
    end
  end

endmodule
