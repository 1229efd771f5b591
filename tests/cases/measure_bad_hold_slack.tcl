# A hold uncertainty of 60 ps on every clock, so that hold is missed with the
# cells' area still inside the budget.
set_clock_uncertainty -hold 60 [all_clocks]
