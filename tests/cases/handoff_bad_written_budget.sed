# The project's constraints give fab_data[0] a setup budget of 531 ps.
s/^set_input_delay 530.0000 \(.*\[get_ports {fab_data\[0\]}\]\)$/set_input_delay 531.0000 \1/
