// VC queue storage built from four register file slices of 64 bits.
module txs_vc_queue (
  input  wire         clk,
  input  wire         we,
  input  wire [6:0]   waddr,
  input  wire [255:0] wdata,
  input  wire         re,
  input  wire [6:0]   raddr,
  output wire [255:0] rdata
);

  genvar slice;

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
      txs_sram_2p u_sram (
        .clk   (clk),
        .we    (we),
        .waddr (waddr),
        .wdata (wdata[64*slice+63:64*slice]),
        .re    (re),
        .raddr (raddr),
        .rdata (rdata[64*slice+63:64*slice])
      );
    end
  endgenerate

endmodule
