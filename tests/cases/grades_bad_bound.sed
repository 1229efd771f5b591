s/^\(set_max_delay -ignore_clock_latency -from \[get_clocks tx_clk\] -to \[get_clocks core_clk\]\) 1000$/\1 1176.4706/
