# The read half as in release 1.7: it clears its pointer at the tx reset, before the write
# half is held, and the tx reset presets the synchronized write hold.
/^  wire read_ptr_clear;$/d
/^  reg  read_wait;$/d
s/^  txs_sync #(\.WIDTH(1), \.RESET_VALUE(0)) u_write_hold_sync ($/  txs_sync #(.WIDTH(1), .RESET_VALUE(1)) u_write_hold_sync (/
/^    read_wait <= /d
s/^  assign read_clear     = read_hold | read_wait | ~rd_rst_n;$/  assign read_clear     = read_hold | ~rd_rst_n;/
/^  assign read_ptr_clear = /d
s/^    if (read_ptr_clear) begin$/    if (read_clear) begin/
/^  \/\/ Cleared by the tx reset and the hold only, so that its clear comes from$/,/^  \/\/ its own half.s reset state\. rd_valid stays low through the wait\.$/d
s/^    \.rst_n (rd_rst_n \& ~read_hold),$/    .rst_n (~read_clear),/
