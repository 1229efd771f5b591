// Smoke test of the whole block: credits, a few flits on two VCs and an ack.
module smoke_tb;

  localparam int CORE_HALF = 588;
  localparam int TX_HALF   = 640;
  localparam int APB_HALF  = 5000;
  localparam int FLITS     = 12;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic pclk     = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n   = 1'b0;
  logic presetn    = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(TX_HALF) tx_clk = ~tx_clk;
  always #(APB_HALF) pclk = ~pclk;

  // PORTS
  logic         fab_valid = 1'b0;
  logic [2:0]   fab_vc = 3'd0;
  logic [255:0] fab_data = '0;
  logic [7:0]   fab_ready;
  logic [31:0]  rx_crd_inc = '0;
  logic         rx_ack_valid = 1'b0;
  logic [7:0]   rx_ack_seq = '0;
  logic         rx_nack_valid = 1'b0;
  logic [7:0]   rx_nack_seq = '0;
  logic [63:0]  sl_data [4];
  logic [3:0]   sl_valid;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [15:0]  scan_out;

  kaimai_txs u_dut (
    .core_clk      (core_clk),
    .tx_clk        (tx_clk),
    .pclk          (pclk),
    .core_rst_n    (core_rst_n),
    .tx_rst_n      (tx_rst_n),
    .presetn       (presetn),
    .fab_valid     (fab_valid),
    .fab_vc        (fab_vc),
    .fab_data      (fab_data),
    .fab_ready     (fab_ready),
    .rx_crd_inc    (rx_crd_inc),
    .rx_ack_valid  (rx_ack_valid),
    .rx_ack_seq    (rx_ack_seq),
    .rx_nack_valid (rx_nack_valid),
    .rx_nack_seq   (rx_nack_seq),
    .sl0_data      (sl_data[0]),
    .sl0_valid     (sl_valid[0]),
    .sl1_data      (sl_data[1]),
    .sl1_valid     (sl_valid[1]),
    .sl2_data      (sl_data[2]),
    .sl2_valid     (sl_valid[2]),
    .sl3_data      (sl_data[3]),
    .sl3_valid     (sl_valid[3]),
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

  int errors = 0;

  // CRC-16 OF A STAMPED FLIT
  function automatic logic [15:0] flit_crc(input logic [255:0] flit);
    logic [15:0] crc;
    logic        feedback;
    logic [255:0] message;
    message = flit;
    message[31:16] = 16'd0;
    crc = 16'hFFFF;
    for (int i = 0; i < 256; i++) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // APB MASTER
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    #1;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    do @(posedge pclk); while (!apb_ready);
    rdata = apb_rdata;
    error = apb_slverr;
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic apb_write_check(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error) begin
      $display("ERROR: APB write to 0x%03h answered slverr", addr);
      errors++;
    end
  endtask

  task automatic apb_read_check(input logic [11:0] addr, input logic [31:0] expected, input logic expected_error);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b0, addr, 32'd0, rdata, error);
    if (rdata !== expected || error !== expected_error) begin
      $display("ERROR: APB read 0x%03h gave %h err %b, expected %h err %b", addr, rdata, error, expected, expected_error);
      errors++;
    end
  endtask

  // FLIT SOURCE
  logic [255:0] sent [FLITS];
  logic [2:0]   sent_vc [FLITS];
  bit           seen [FLITS];
  bit           tag_seen [256];
  int           received = 0;
  int           per_vc [8];

  task automatic send_flit(input int index, input logic [2:0] vc);
    logic [255:0] flit;
    for (int w = 0; w < 8; w++) begin
      flit[32*w+:32] = $urandom;
    end
    flit[255:240] = 16'(index);
    flit[2:0] = vc;
    sent[index] = flit;
    sent_vc[index] = vc;
    @(posedge core_clk);
    #1;
    fab_valid = 1'b1;
    fab_vc    = vc;
    fab_data  = flit;
    do @(posedge core_clk); while (!fab_ready[vc]);
    #1;
    fab_valid = 1'b0;
  endtask

  // SUBLINK MONITORS
  for (genvar k = 0; k < 4; k++) begin : g_monitor
    logic [255:0] flit;
    int           beat = 0;

    always @(posedge tx_clk) begin
      if (sl_valid[k]) begin
        flit[64*beat+:64] = sl_data[k];
        if (beat == 3) begin
          check_flit(k, flit);
          beat = 0;
        end else begin
          beat = beat + 1;
        end
      end else if (beat != 0) begin
        $display("ERROR: sublink %0d dropped valid after %0d beats", k, beat);
        errors++;
        beat = 0;
      end
    end
  end

  function automatic void check_flit(input int sublink, input logic [255:0] flit);
    int           index;
    logic [255:0] expected;
    index = int'(flit[255:240]);
    if (index >= FLITS) begin
      $display("ERROR: sublink %0d sent an unknown flit %h", sublink, flit);
      errors++;
      return;
    end
    expected = sent[index];
    expected[15:8] = flit[15:8];
    expected[2:0] = sent_vc[index];
    expected[31:16] = flit_crc(expected);
    if (flit !== expected) begin
      $display("ERROR: flit %0d on sublink %0d is %h, expected %h", index, sublink, flit, expected);
      errors++;
    end
    if (seen[index] || tag_seen[flit[15:8]]) begin
      $display("ERROR: flit %0d or tag %0d seen twice", index, flit[15:8]);
      errors++;
    end
    seen[index] = 1'b1;
    tag_seen[flit[15:8]] = 1'b1;
    received++;
    $display("flit %0d vc %0d tag %0d crc %h on sublink %0d", index, sent_vc[index], flit[15:8], flit[31:16], sublink);
  endfunction

  // SEQUENCE
  initial begin
    #100000;
    core_rst_n = 1'b1;
    #333;
    tx_rst_n = 1'b1;
    #777;
    presetn = 1'b1;

    repeat (6) @(posedge core_clk);
    if (fab_ready !== 8'hFF) begin
      $display("ERROR: fab_ready %b after reset", fab_ready);
      errors++;
    end

    apb_read_check(12'h008, 32'h0000_0400, 1'b0);
    apb_read_check(12'h060, 32'd1, 1'b0);
    apb_read_check(12'h100, 32'd0, 1'b1);
    apb_write_check(12'h044, 32'd20);
    apb_write_check(12'h054, 32'd20);
    apb_read_check(12'h044, 32'd20, 1'b0);
    apb_write_check(12'h000, 32'd1);
    apb_read_check(12'h00C, 32'h0000_0400, 1'b0);

    for (int i = 0; i < FLITS; i++) begin
      send_flit(i, (i % 3 == 0) ? 3'd5 : 3'd1);
    end

    fork
      begin
        wait (received == FLITS);
      end
      begin
        #2000000;
        $display("ERROR: only %0d of %0d flits left the sublinks", received, FLITS);
        errors++;
      end
    join_any
    disable fork;

    apb_read_check(12'h00C, 32'h0000_0400 | FLITS, 1'b0);
    apb_read_check(12'h044, 32'd12, 1'b0);
    apb_read_check(12'h054, 32'd16, 1'b0);

    @(posedge core_clk);
    #1;
    rx_ack_valid = 1'b1;
    rx_ack_seq   = 8'(FLITS - 1);
    @(posedge core_clk);
    #1;
    rx_ack_valid = 1'b0;
    repeat (4) @(posedge core_clk);
    apb_read_check(12'h00C, 32'h0000_0400, 1'b0);
    apb_read_check(12'h014, 32'd0, 1'b0);
    apb_read_check(12'h010, 32'd0, 1'b0);

    if (errors == 0) begin
      $display("SMOKE PASS: %0d flits", received);
      $finish;
    end else begin
      $fatal(1, "SMOKE FAIL: %0d errors", errors);
    end
  end

endmodule
