# CLOCK
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional operation holds scan_en low. test_mode reaches no logic in the
# tile and is timed as an ordinary input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rtu_tile_160_common.sdc]

# SCAN PORTS
# In this mode scan_in reaches no register, and scan_out carries the last
# flop of its chain to the south band like any other output.
set_input_delay {*}$core_edge -max 2.85 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 2.85 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
