# An insertion limit under the delay of the first clock buffer.
dict set insertion_limit core_clk 10.0
