`timescale 1ps/1ps

module xprop_reset_tb;

  // CLOCKS
  localparam int CORE_HALF = 588;
  localparam int TX_HALF = 640;
  localparam int PCLK_HALF = 5000;

  // Minimum reset lengths of the specification
  localparam int CORE_RESET = 40000;
  localparam int TX_RESET = 20000;
  localparam int APB_RESET = 40000;

  // Outputs are checked from this long after the last release until the end.
  localparam int SETTLE = 100000;
  localparam int READY_TIMEOUT = 200;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic pclk = 1'b0;
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(TX_HALF) tx_clk = ~tx_clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // DESIGN
  logic        core_rst_n = 1'b1;
  logic        tx_rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire  [7:0]  fab_ready;
  wire  [63:0] sl0_data, sl1_data, sl2_data, sl3_data;
  wire         sl0_valid, sl1_valid, sl2_valid, sl3_valid;
  wire  [15:0] scan_out;

  kaimai_txs dut (
    .core_clk      (core_clk),
    .tx_clk        (tx_clk),
    .pclk          (pclk),
    .core_rst_n    (core_rst_n),
    .tx_rst_n      (tx_rst_n),
    .presetn       (presetn),
    .fab_valid     (1'b0),
    .fab_vc        (3'd0),
    .fab_data      (256'd0),
    .fab_ready     (fab_ready),
    .rx_crd_inc    (32'd0),
    .rx_ack_valid  (1'b0),
    .rx_ack_seq    (8'd0),
    .rx_nack_valid (1'b0),
    .rx_nack_seq   (8'd0),
    .sl0_data      (sl0_data),
    .sl0_valid     (sl0_valid),
    .sl1_data      (sl1_data),
    .sl1_valid     (sl1_valid),
    .sl2_data      (sl2_data),
    .sl2_valid     (sl2_valid),
    .sl3_data      (sl3_data),
    .sl3_valid     (sl3_valid),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int GROUPS = 4;
  string       group_name [GROUPS] = '{"fab_ready", "slN_valid", "apb_ready/apb_slverr", "scan_out"};
  logic [15:0] unknown_bits [GROUPS] = '{default: '0};
  int          first_unknown [GROUPS] = '{default: -1};
  int          errors = 0;
  bit          checking = 1'b0;

  function automatic logic [15:0] control_group(int group);
    case (group)
      0: return {8'd0, fab_ready};
      1: return {12'd0, sl3_valid, sl2_valid, sl1_valid, sl0_valid};
      2: return {14'd0, apb_slverr, apb_ready};
      default: return scan_out;
    endcase
  endfunction

  // Sampled a little after every clock edge, once the flops have settled.
  always @(posedge core_clk or posedge tx_clk or posedge pclk or negedge pclk) begin
    if (checking) begin
      #100;
      for (int group = 0; group < GROUPS; group++) begin
        automatic logic [15:0] value = control_group(group);
        for (int position = 0; position < 16; position++) begin
          if (value[position] !== 1'b0 && value[position] !== 1'b1) begin
            if (first_unknown[group] < 0) first_unknown[group] = $time;
            unknown_bits[group][position] = 1'b1;
          end
        end
      end
    end
  end

  // APB READ
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    int cycles = 0;
    @(negedge pclk);
    apb_addr = address;
    apb_write = 1'b0;
    apb_sel = 1'b1;
    @(negedge pclk);
    apb_enable = 1'b1;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && cycles < READY_TIMEOUT) begin
      @(posedge pclk);
      cycles++;
    end
    if (apb_ready !== 1'b1) begin
      errors++;
      $display("%0t ps: read of 0x%03h got no apb_ready in %0d cycles", $time, address, cycles);
    end else if ($isunknown(apb_rdata) || apb_slverr !== 1'b0) begin
      errors++;
      $display("%0t ps: read of 0x%03h returned %h, slverr %b", $time, address, apb_rdata, apb_slverr);
    end else if (apb_rdata !== expected) begin
      errors++;
      $display("%0t ps: read of 0x%03h returned %h, expected %h", $time, address, apb_rdata, expected);
    end else begin
      $display("%0t ps: read of 0x%03h returned %h after %0d wait cycles", $time, address, apb_rdata, cycles);
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // RESETS
  // The design starts from X with the clocks running. Each reset is held for
  // exactly its minimum length, all three asserted together.
  initial begin
    #20000;
    if (!$isunknown({fab_ready, sl3_valid, sl2_valid, sl1_valid, sl0_valid, apb_ready})) begin
      errors++;
      $display("%0t ps: the outputs are known before any reset, so the run did not start from X", $time);
    end
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(CORE_RESET) core_rst_n = 1'b1;
      #(TX_RESET) tx_rst_n = 1'b1;
      #(APB_RESET) presetn = 1'b1;
    join
    #(SETTLE);
    checking = 1'b1;

    apb_read(12'h008, 32'h0000_0400);
    apb_read(12'h060, 32'h0000_0001);
    repeat (10) @(posedge pclk);

    for (int group = 0; group < GROUPS; group++) begin
      if (first_unknown[group] >= 0) begin
        errors++;
        $display("%s first unknown at %0d ps, bits %b", group_name[group], first_unknown[group],
                 unknown_bits[group]);
      end
    end
    if (errors != 0)
      $fatal(1, "xprop_reset_tb: FAIL, %0d errors", errors);
    $display("xprop_reset_tb: pass, control outputs known from %0d ns after reset", SETTLE / 1000);
    $finish;
  end

endmodule
