/-max .*\[get_ports {smp_data\[5\]}\]$/s/^set_input_delay 3\.000000 /set_input_delay 3.001000 /
