# A tile flop whose test input is left open
s/ ( u_window_cmp\.hit_valid\$_DFF_PN0_ SCD )//
