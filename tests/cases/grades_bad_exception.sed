/^set_false_path -hold -from \[get_clocks pclk\] -to \[get_clocks core_clk\]$/a set_multicycle_path -setup 2 -from [get_clocks core_clk] -to [get_clocks core_clk]
