`timescale 1ps/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int HALF_PERIOD = 5000;
  localparam int MARGIN = 32;

  function automatic int longest_chain();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int PATTERN_LENGTH = LONGEST + MARGIN;

  // SHIFT CLOCK AND SCAN PORTS
  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // FUNCTIONAL OUTPUTS
  wire [7:0]  fab_ready;
  wire [63:0] sl0_data, sl1_data, sl2_data, sl3_data;
  wire        sl0_valid, sl1_valid, sl2_valid, sl3_valid;
  wire [31:0] apb_rdata;
  wire        apb_ready, apb_slverr;

  kaimai_txs dut (
    .core_clk      (shift_clk),
    .tx_clk        (shift_clk),
    .pclk          (shift_clk),
    .core_rst_n    (1'b1),
    .tx_rst_n      (1'b1),
    .presetn       (1'b1),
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
    .apb_addr      (12'd0),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_wdata     (32'd0),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERNS
  // One 32-bit LFSR per chain, each from its own seed.
  bit pattern [CHAINS][PATTERN_LENGTH];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] lfsr = 32'h1 + 32'h9e3779b9 * (chain + 1);
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h80200003 : 32'h0);
      end
    end
  end

  // SHIFT AND COMPARE
  // scan_in is driven while the clock is low and scan_out is compared just
  // before the rising edge, so bit t of the pattern leaves a chain of length L
  // in cycle t + L.
  int errors = 0;
  int checked [CHAINS];
  int first_error [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    #1;

    for (int cycle = 0; cycle < PATTERN_LENGTH + LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      #(HALF_PERIOD);

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = cycle - CHAIN_LENGTH[chain];
        if (bit_index >= 0 && bit_index < PATTERN_LENGTH) begin
          automatic logic expected = pattern[chain][bit_index] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (first_error[chain] < 0) begin
              first_error[chain] = bit_index;
              $display("scan_out[%0d] mismatch at pattern bit %0d (cycle %0d): got %b, expected %b",
                       chain, bit_index, cycle, scan_out[chain], expected);
            end
          end
        end
      end

      shift_clk = 1'b1;
      #(HALF_PERIOD);
      shift_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != PATTERN_LENGTH) begin
        errors++;
        $display("scan_out[%0d]: %0d bits compared, expected %0d", chain, checked[chain], PATTERN_LENGTH);
      end
    end

    if (errors != 0)
      $fatal(1, "scan_shift_tb: FAIL, %0d mismatches", errors);
    $display("scan_shift_tb: pass, %0d chains, %0d bits each, longest chain %0d flops",
             CHAINS, PATTERN_LENGTH, LONGEST);
    $finish;
  end

endmodule
