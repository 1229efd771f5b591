# The pair as in release 1.7: each half clears its pointer at its own hold, and the
# synchronized holds are preset by the local reset.
/^  \/\/ takes from grant to FIFO write, so every flit in flight is dropped\. It$/{
s/ It$//
n
d
}
/^  \/\/ held, so the read half never compares against a pointer that jumped\.$/d
/^  wire       write_clear;$/d
/^  assign write_clear = write_hold & rd_hold_sync;$/d
s/^      write_hold <= write_hold & ~rd_hold_sync;$/      write_hold <= 1'b0;/
/^  \/\/ Cleared, not preset, by the core reset, so it never reports the read$/,/^  \/\/ half held before it is\.$/d
s/^  txs_sync #(\.WIDTH(1), \.RESET_VALUE(0)) u_rd_hold_sync ($/  txs_sync #(.WIDTH(1), .RESET_VALUE(1)) u_rd_hold_sync (/
s/^    if (write_clear) begin$/    if (write_hold) begin/
/^  \/\/ After a tx reset the read half stays held until it has seen the write$/,/^  \/\/ that wait out, so the write half stays held until it has been seen\.$/d
/^  wire read_ptr_clear;$/d
/^  reg  read_wait;$/d
/^  \/\/ Cleared, not preset, by the tx reset, so it never reports the write half$/,/^  \/\/ held before it is\.$/d
s/^  txs_sync #(\.WIDTH(1), \.RESET_VALUE(0)) u_write_hold_sync ($/  txs_sync #(.WIDTH(1), .RESET_VALUE(1)) u_write_hold_sync (/
/^    read_wait <= /d
s/^  assign read_clear     = read_hold | read_wait | ~rd_rst_n;$/  assign read_clear = read_hold | ~rd_rst_n;/
/^  assign read_ptr_clear = /d
s/^    if (read_ptr_clear) begin$/    if (read_clear) begin/
/^  \/\/ Cleared by the tx reset and the hold only, so that its clear comes from$/,/^  \/\/ its own half.s reset state\. rd_valid stays low through the wait\.$/d
s/^    \.rst_n (rd_rst_n \& ~read_hold),$/    .rst_n (~read_clear),/
