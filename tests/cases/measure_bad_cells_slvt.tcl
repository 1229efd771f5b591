# An SLVT limit under the few SLVT cells that repair leaves.
set slvt_limit_pct 0.01
