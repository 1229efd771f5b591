// Asynchronous flit FIFO from core_clk to tx_clk with Johnson-coded pointers.
module txs_egress_fifo #(
  parameter FIFO_DEPTH = 6
) (
  input  wire         wr_clk,
  input  wire         wr_rst_n,
  input  wire         wr_rst_early_n,
  input  wire         scan_en,
  input  wire         wr_valid,
  input  wire [255:0] wr_data,
  output reg          fifo_free,
  output wire         fifo_wr_rst,

  input  wire         rd_clk,
  input  wire         rd_rst_n,
  input  wire         rd_take,
  output wire         rd_valid,
  output wire [255:0] rd_data
);

  localparam D = FIFO_DEPTH;

  genvar i;

  // POINTERS AND SYNCHRONIZERS
  reg  [D-1:0] write_ptr;
  reg  [D-1:0] read_ptr;
  wire [D-1:0] read_ptr_sync;
  wire [D-1:0] write_ptr_sync;
  wire [D-1:0] write_select;
  wire [D-1:0] read_select;
  reg          read_hold;

  // WRITE HALF RESET
  // The write half stays in reset for at least 8 cycles, longer than a flit
  // takes from grant to FIFO write, so every flit in flight is dropped. It
  // clears its pointer, and leaves reset, only once it has seen the read half
  // held, so the read half never compares against a pointer that jumped.
  reg        write_hold;
  reg  [2:0] hold_count;
  wire       write_cause;
  wire       write_clear;
  wire       rd_pin_rst_sync_n;
  wire       rd_hold_sync;

  assign write_cause = ~wr_rst_n | ~wr_rst_early_n | ~rd_pin_rst_sync_n;
  assign write_clear = write_hold & rd_hold_sync;

  always @(posedge wr_clk) begin
    if (write_cause) begin
      hold_count <= 3'd7;
      write_hold <= 1'b1;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
      write_hold <= 1'b1;
    end else begin
      write_hold <= write_hold & ~rd_hold_sync;
    end
  end

  txs_sync #(.WIDTH(1), .RESET_VALUE(0)) u_rd_pin_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_rst_n),
    .q     (rd_pin_rst_sync_n)
  );

  // Cleared, not preset, by the core reset, so it never reports the read
  // half held before it is.
  txs_sync #(.WIDTH(1), .RESET_VALUE(0)) u_rd_hold_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_hold),
    .q     (rd_hold_sync)
  );

  // No room is reported until both halves are out of reset.
  assign fifo_wr_rst = write_hold | rd_hold_sync;

  // WRITE HALF
  wire full;
  wire write_enable;

  assign full         = (write_ptr == ~read_ptr_sync);
  assign write_enable = wr_valid & ~write_hold & ~full;

  always @(posedge wr_clk) begin
    if (write_clear) begin
      write_ptr <= {D{1'b0}};
    end else if (write_enable) begin
      write_ptr <= {write_ptr[D-2:0], ~write_ptr[D-1]};
    end
  end

  txs_sync #(.WIDTH(D), .RESET_VALUE(0)) u_read_ptr_sync (
    .clk   (wr_clk),
    .rst_n (~write_hold),
    .d     (read_ptr),
    .q     (read_ptr_sync)
  );

  // FREE SLOT PULSE
  reg [D-1:0] read_ptr_seen;

  always @(posedge wr_clk) begin
    if (write_hold) begin
      read_ptr_seen <= {D{1'b0}};
      fifo_free     <= 1'b0;
    end else begin
      read_ptr_seen <= read_ptr_sync;
      fifo_free     <= (read_ptr_sync != read_ptr_seen);
    end
  end

  // ENTRY SELECT
  // Johnson state k selects entry k mod D, found from one pair of bits.
  assign write_select[0] = ~(write_ptr[0] ^ write_ptr[D-1]);
  assign read_select[0]  = ~(read_ptr[0] ^ read_ptr[D-1]);

  generate
    for (i = 1; i < D; i = i + 1) begin : g_select
      assign write_select[i] = write_ptr[i] ^ write_ptr[i-1];
      assign read_select[i]  = read_ptr[i] ^ read_ptr[i-1];
    end
  endgenerate

  // STORAGE
  wire [256*D-1:0] entry_flat;
  wire [256*D-1:0] read_or;

  generate
    for (i = 0; i < D; i = i + 1) begin : g_entry
      wire         entry_clk;
      reg  [255:0] entry_data;

      txs_clock_gate u_entry_gate (
        .clk     (wr_clk),
        .enable  (write_enable & write_select[i]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data <= wr_data;
      end

      assign entry_flat[256*i+255:256*i] = entry_data;
    end
  endgenerate

  // READ HALF RESET
  // After a tx reset the read half stays held until it has seen the write
  // half held, and it clears its pointer only then, so the write half never
  // compares against a pointer that jumped. The hold that it reports leaves
  // that wait out, so the write half stays held until it has been seen.
  wire write_hold_sync;
  wire read_clear;
  wire read_ptr_clear;
  reg  read_wait;

  // Cleared, not preset, by the tx reset, so it never reports the write half
  // held before it is.
  txs_sync #(.WIDTH(1), .RESET_VALUE(0)) u_write_hold_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_hold),
    .q     (write_hold_sync)
  );

  always @(posedge rd_clk) begin
    read_wait <= ~rd_rst_n | (read_wait & ~write_hold_sync);
    read_hold <= ~rd_rst_n | write_hold_sync;
  end

  assign read_clear     = read_hold | read_wait | ~rd_rst_n;
  assign read_ptr_clear = read_clear & write_hold_sync;

  // READ HALF
  always @(posedge rd_clk) begin
    if (read_ptr_clear) begin
      read_ptr <= {D{1'b0}};
    end else if (rd_take && rd_valid) begin
      read_ptr <= {read_ptr[D-2:0], ~read_ptr[D-1]};
    end
  end

  // Cleared by the tx reset and the hold only, so that its clear comes from
  // its own half's reset state. rd_valid stays low through the wait.
  txs_sync #(.WIDTH(D), .RESET_VALUE(0)) u_write_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n & ~read_hold),
    .d     (write_ptr),
    .q     (write_ptr_sync)
  );

  assign rd_valid = ~read_clear & (read_ptr != write_ptr_sync);

  // READ MUX
  assign read_or[255:0] = {256{read_select[0]}} & entry_flat[255:0];

  generate
    for (i = 1; i < D; i = i + 1) begin : g_read
      assign read_or[256*i+255:256*i] = read_or[256*i-1:256*(i-1)] | ({256{read_select[i]}} & entry_flat[256*i+255:256*i]);
    end
  endgenerate

  assign rd_data = read_or[256*D-1:256*(D-1)];

endmodule
