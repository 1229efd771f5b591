// Two-flop synchronizer for single bits and Johnson-coded pointers.
module txs_sync #(
  parameter WIDTH       = 1,
  parameter RESET_VALUE = 0
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  localparam [WIDTH-1:0] RESET_WORD = RESET_VALUE;

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_WORD;
      stage2 <= RESET_WORD;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
