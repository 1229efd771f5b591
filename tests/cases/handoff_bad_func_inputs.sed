# The receive return inputs lose their input delays.
/set_input_delay.*receive_inputs/d
