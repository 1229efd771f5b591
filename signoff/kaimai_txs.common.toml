# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# POWER

[power]
mode = "func"
workload = "test=workload"

# PORTS
# The driver and load that the SDC sets on every port, and the shift mode's
# budget against shift_clk, which the specification leaves to the project.

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock tree to the next"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte offset and the upper write data are not stored"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the slave starts its access in the setup phase; the handshake into core_clk takes at least three pclk cycles, so apb_ready is never raised before the access phase"

# CROSSINGS
# The reset pins are sampled by three-flop synchronizers in each domain.

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a reset synchronizer in the domain it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_rst_sync.stage3"]
reason = "the tx reset, as a level, into the core side of each egress FIFO pair"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.ack"]
reason = "request and acknowledge of the four-phase handshake between pclk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress*.write_ptr", "u_egress*.read_ptr"]
gated_by = ["u_egress*.write_hold", "u_egress*.read_hold"]
reason = "Johnson-coded FIFO pointers, which change one bit a step; each synchronizer is cleared while its own half of the FIFO pair is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress*.write_hold", "u_egress*.read_hold"]
reason = "each half's reset state, as a level, into the other half of the FIFO pair"

[[crossing]]
scheme = "qualified"
from = ["u_egress*.g_entry[*].entry_data"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_index", "u_apb_regs.request_write", "u_apb_regs.request_wdata"]
reason = "request fields held on pclk while the request is high, taken on core_clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata", "u_apb_regs.core_error"]
reason = "read data and error held on core_clk while the acknowledge is high, taken on pclk after the synchronized acknowledge"
