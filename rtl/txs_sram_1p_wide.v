// Whole replay buffer on one single-port 256x256 macro.
module txs_sram_1p_wide (
  input  wire         clk,
  input  wire         rd_en,
  input  wire [7:0]   rd_addr,
  output wire [255:0] rd_data,     // valid in the cycle after the read edge
  input  wire         wr_en,
  input  wire [7:0]   wr_addr,
  input  wire [255:0] wr_data
);

  wire [7:0] addr = wr_en ? wr_addr : rd_addr;

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // PORT CHECK
  always @(posedge clk) begin
    assert (!(rd_en && wr_en));
  end

endmodule
