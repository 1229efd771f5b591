# The core reset presets the synchronized read hold, so the write half can clear its pointer
# before the read half is held.
s/^  txs_sync #(\.WIDTH(1), \.RESET_VALUE(0)) u_rd_hold_sync ($/  txs_sync #(.WIDTH(1), .RESET_VALUE(1)) u_rd_hold_sync (/
