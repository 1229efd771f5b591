# The reset condition of the register that holds the previous cycle's grant,
# inverted: it takes its reset value whenever the core reset is off, so the
# first replay read no longer waits for a grant one cycle older.
/^    if (!rst_n) begin$/{
N
s/^    if (!rst_n) begin\n      grant_late <= 1'b0;$/    if (!(!rst_n)) begin\n      grant_late <= 1'b0;/
}
