// Gearbox that sends each 256-bit flit as four 64-bit beats on a sublink.
module txs_gearbox (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rd_valid,
  input  wire [255:0] rd_data,
  output wire         rd_take,
  output reg  [63:0]  sl_data,
  output reg          sl_valid
);

  reg [1:0]   beats_left;
  reg [191:0] upper_beats;

  // Next flit is taken with the last beat of the current one, so
  // back-to-back flits leave without a gap.
  assign rd_take = rst_n & (beats_left == 2'd0) & rd_valid;

  // BEAT CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 2'd0;
      sl_valid   <= 1'b0;
      sl_data    <= 64'd0;
    end else if (beats_left != 2'd0) begin
      beats_left <= beats_left - 2'd1;
      sl_valid   <= 1'b1;
      sl_data    <= upper_beats[63:0];
    end else if (rd_valid) begin
      beats_left <= 2'd3;
      sl_valid   <= 1'b1;
      sl_data    <= rd_data[63:0];
    end else begin
      sl_valid   <= 1'b0;
    end
  end

  // BEAT SHIFT REGISTER
  always @(posedge clk) begin
    if (rd_take) begin
      upper_beats <= rd_data[255:64];
    end else begin
      upper_beats <= {64'd0, upper_beats[191:64]};
    end
  end

endmodule
