# The fabric budgets ask the sign-off helper for the mean arrival again.
s/^set core_outside .*/set core_outside [at_mean_arrival core_clk]/
