# The D pin of u_apb_regs.sublink_flits[17] is tied low, so that bit of the second counter never counts.
# expect wrong u_apb_regs.sublink_flits[17]
/\\u_apb_regs\.sublink_flits\[17\]\$[A-Za-z0-9_]*  *(/,/;/s/\.D([^)]*)/.D(1'b0)/
