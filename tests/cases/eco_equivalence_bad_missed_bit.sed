# The reset pin of u_replay.cnt_timeout[8] goes back to net2234, so that bit is never cleared by a write.
# expect missing u_replay.cnt_timeout[8]
/ \\u_replay\._0954_  (/,/);/s/\.C(eco_timeout_rst)/.C(net2234)/
