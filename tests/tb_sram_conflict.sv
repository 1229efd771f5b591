// Replay RAM wrapper driven with a read and a write in one cycle.
module tb_sram_conflict #(
  parameter bit WIDE = 1'b0        // the ram256 derivative's 256-bit wrapper
);

  localparam int WIDTH = WIDE ? 256 : 128;

  logic             clk = 1'b0;
  logic             rd_en = 1'b0;
  logic [7:0]       rd_addr = 8'd0;
  logic [WIDTH-1:0] rd_data;
  logic             wr_en = 1'b0;
  logic [7:0]       wr_addr = 8'd0;
  logic [WIDTH-1:0] wr_data = '0;

  always #5 clk = ~clk;

  if (WIDE) begin : g_wide
    txs_sram_1p_wide u_sram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data)
    );
  end else begin : g_half
    txs_sram_1p u_sram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data)
    );
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  function automatic logic [WIDTH-1:0] pattern(input int address);
    return {(WIDTH / 32){32'(address) * 32'h9E3779B1}};
  endfunction

  int errors = 0;

  initial begin
    // WRITES, THEN READS
    for (int a = 0; a < 8; a++) begin
      wr_en = 1'b1;
      wr_addr = 8'(a);
      wr_data = pattern(a);
      tick();
    end
    wr_en = 1'b0;
    for (int a = 0; a < 8; a++) begin
      rd_en = 1'b1;
      rd_addr = 8'(a);
      tick();
      rd_en = 1'b0;
      if (rd_data != pattern(a)) begin
        $display("read of %0d returned %h", a, rd_data);
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "tb_sram_conflict: %0d read errors", errors);
    end
    $display("tb_sram_conflict: reads ok");

    // READ AND WRITE IN ONE CYCLE
    rd_en = 1'b1;
    rd_addr = 8'd3;
    wr_en = 1'b1;
    wr_addr = 8'd5;
    tick();
    rd_en = 1'b0;
    wr_en = 1'b0;
    repeat (2) tick();
    $display("tb_sram_conflict: port check did not fire");
    $finish;
  end

endmodule
