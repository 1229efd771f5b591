// Three-flop synchronizer that brings a reset pin into one clock domain.
module txs_reset_sync (
  input  wire clk,
  input  wire reset_pin_n,
  output wire rst_early_n,
  output wire rst_n
);

  reg stage1;
  reg stage2;
  reg stage3;

  // The pin is sampled as data because the scan flops have no asynchronous
  // reset, so assertion also waits for the clock.
  always @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_early_n = stage2;
  assign rst_n       = stage3;

endmodule
