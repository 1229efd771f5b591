// Per-channel transmit credit counters with registered non-zero flags.
module txs_credit_pool (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_link_en,
  input  wire [31:0] rx_crd_inc,
  input  wire        crd_load_valid,
  input  wire [2:0]  crd_load_vc,
  input  wire [9:0]  crd_load_value,
  input  wire [7:0]  take,          // grant being registered this cycle
  output wire [7:0]  credit_ok,     // count > 0, registered
  output wire [79:0] crd_count
);

  // RETURN REGISTER
  reg  [31:0] inc_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      inc_q <= 32'd0;
    end else if (cfg_link_en) begin
      inc_q <= rx_crd_inc;
    end else begin
      inc_q <= 32'd0;
    end
  end

  // COUNTERS
  // Both outcomes of the grant are prepared from registers, so the grant
  // only selects between them at the end of the cycle.
  genvar v;

  generate
    for (v = 0; v < 8; v = v + 1) begin : g_vc
      reg  [9:0]  count;
      reg         nonzero;
      wire        load = crd_load_valid & (crd_load_vc == v);
      wire [9:0]  start = load ? crd_load_value : count;
      wire [10:0] sum = {1'b0, start} + {7'd0, inc_q[4*v +: 4]};
      wire [10:0] sum_spent = sum - 11'd1;
      wire        sum_over = sum[10];
      wire        spent_over = (sum_spent > 11'd1023);
      wire [9:0]  keep_count = sum_over ? 10'd1023 : sum[9:0];
      wire [9:0]  spent_count = (sum == 11'd0) ? 10'd0 : (spent_over ? 10'd1023 : sum_spent[9:0]);
      wire        keep_nonzero = (sum != 11'd0);
      wire        spent_nonzero = (sum > 11'd1);

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 10'd0;
          nonzero <= 1'b0;
        end else if (take[v]) begin
          count <= spent_count;
          nonzero <= spent_nonzero;
        end else begin
          count <= keep_count;
          nonzero <= keep_nonzero;
        end
      end

      assign credit_ok[v] = nonzero;
      assign crd_count[10*v +: 10] = count;
    end
  endgenerate

endmodule
