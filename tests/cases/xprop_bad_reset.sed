# Cut tx_rst_n from its synchronizer and hold that input high.
s/(tx_rst_n)/(1'b1)/
