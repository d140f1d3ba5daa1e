# CLOCK
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Placement and routing leave scan_en free, so that the shift paths between
# the flops get hold repair together with the functional ones. The sign-off
# modes hold scan_en by case analysis.

source [file join [file dirname [info script]] rtu_tile_160_common.sdc]

# SLEW
# The cells allow edges of 2.5 ns, and a weak gate on a long wire then met
# setup only by the nominal wire estimate. Repair keeps every edge under
# 1.0 ns instead.
set_max_transition 1.0 [current_design]

# SCAN PORTS
set_input_delay {*}$core_edge -max 2.85 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max 2.85 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
