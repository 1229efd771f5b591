`verilator_config

// Scan chains are stitched after synthesis, so the scan inputs have no load yet.
lint_off -rule UNUSEDSIGNAL -file "*rtl/kaimai_txs.v" -match "*'scan_in'*"

// Only the core domain uses the second reset stage (fab_ready and FIFO room).
lint_off -rule UNUSEDSIGNAL -file "*rtl/kaimai_txs.v" -match "*_rst_early_n'*"

// Byte lanes are ignored, and an access starts in its setup phase, so the
// enable is not needed to detect one.
lint_off -rule UNUSEDSIGNAL -file "*rtl/txs_apb_regs.v" -match "*'apb_addr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/txs_apb_regs.v" -match "*'apb_enable'*"

// The clock gate model holds its enable in a latch while the clock is high.
lint_off -rule LATCH -file "*tests/models/ICGx1_ASAP7_75t_L.v"

// No register has a field above bit 15.
lint_off -rule UNUSEDSIGNAL -file "*rtl/txs_apb_regs.v" -match "*'apb_wdata'*"
