# The sublink outputs lose their output delays.
/set_output_delay.*sublink_outputs/d
