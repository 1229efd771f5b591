# The mean core_clk arrival at TT lies 30 ps from every register clock pin's.
s/^mean core_clk tt .*/mean core_clk tt 150.000/
