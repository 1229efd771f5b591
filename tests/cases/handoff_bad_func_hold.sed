# The fabric inputs keep only their setup budget.
/set_input_delay.*-min 0 \$fabric_inputs/d
