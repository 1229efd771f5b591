# A ceiling under the macros' own share of the core.
set utilization_limit_pct 20.0
