// Wrapper around one 128x64 two-port register file macro.
module txs_sram_2p (
  input  wire        clk,
  input  wire        we,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        re,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (we),
    .ren_in    (re),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
