# A constraint on a port that the design does not have.
set_input_delay -clock core_clk -max 100 [get_ports fab_credit*]
