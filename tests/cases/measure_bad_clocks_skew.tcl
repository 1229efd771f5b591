# A skew limit that no routed tree meets.
set skew_limit 1.0
