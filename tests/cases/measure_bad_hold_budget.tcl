# A budget smaller than the hold buffers already placed.
set budget_pct 0.1
