# The window closes only once the count is at the limit, one grant too late.
s/assign window_full = at_limit | (near_limit & grant_valid);/assign window_full = at_limit | 1'b0;/
