# The project's constraints give fab_data[0] a setup budget of 451 ps.
s/^set_input_delay 450.0000 \(.*\[get_ports {fab_data\[0\]}\]\)$/set_input_delay 451.0000 \1/
