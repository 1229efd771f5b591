// Weighted round-robin choice of one eligible virtual channel per cycle.
module txs_wrr_arb (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  eligible,
  input  wire [31:0] cfg_weight,
  output wire        grant_any,
  output wire [7:0]  grant_onehot,
  output wire [2:0]  grant_vc
);

  reg  [2:0] pointer;
  reg  [3:0] run;

  // ROTATED PRIORITY
  // The search from the pointer is split into the channels at or above it
  // and all channels, both resolved in parallel, to keep the credit loop short.
  wire [7:0] upper_mask = 8'hFF << pointer;
  wire [7:0] upper = eligible & upper_mask;
  wire [7:0] upper_first = upper & (~upper + 8'd1);
  wire [7:0] all_first = eligible & (~eligible + 8'd1);

  assign grant_any = |eligible;
  assign grant_onehot = (|upper) ? upper_first : all_first;
  assign grant_vc[0] = grant_onehot[1] | grant_onehot[3] | grant_onehot[5] | grant_onehot[7];
  assign grant_vc[1] = grant_onehot[2] | grant_onehot[3] | grant_onehot[6] | grant_onehot[7];
  assign grant_vc[2] = grant_onehot[4] | grant_onehot[5] | grant_onehot[6] | grant_onehot[7];

  // WEIGHT COMPARE
  reg  [7:0] weight_single;      // weight 0 or 1
  integer    v;

  always @* begin
    for (v = 0; v < 8; v = v + 1) begin
      weight_single[v] = (cfg_weight[4*v +: 4] <= 4'd1);
    end
  end

  reg  [3:0] pointer_weight;

  always @* begin
    pointer_weight = 4'd0;
    for (v = 0; v < 8; v = v + 1) begin
      if (pointer == v[2:0]) begin
        pointer_weight = cfg_weight[4*v +: 4];
      end
    end
  end

  wire [4:0] run_used = {1'b0, run} + 5'd1;
  wire       run_done = (run_used >= {1'b0, pointer_weight});
  wire       at_pointer = grant_onehot[pointer];
  wire       advance = at_pointer ? run_done : |(grant_onehot & weight_single);

  // POINTER AND RUN
  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
      run <= 4'd0;
    end else if (grant_any) begin
      if (advance) begin
        pointer <= grant_vc + 3'd1;
        run <= 4'd0;
      end else begin
        pointer <= grant_vc;
        run <= at_pointer ? run_used[3:0] : 4'd1;
      end
    end
  end

endmodule
