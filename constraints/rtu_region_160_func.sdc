# CLOCKS
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rtu_region_160_common.sdc]

# SCAN PORTS
# In this mode scan_in reaches no register, and scan_out carries the last
# flop of its chain.
set_input_delay {*}$core_edge -max 2.85 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_input_delay {*}$apb_edge -max 8.0 $apb_scan_in
set_input_delay {*}$apb_edge -min 0.0 $apb_scan_in
set_output_delay {*}$core_edge -max 3.4 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$apb_edge -max 8.0 $apb_scan_out
set_output_delay {*}$apb_edge -min 0.0 $apb_scan_out

# RESETS
# rst_n and presetn assert at any time and only reach the clear pins of their
# reset synchronizers here. The bound keeps the assertion within one core
# cycle, and the release is timed from the synchronizer outputs.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Neither reset has a clock, so no hold check applies at the port.
set_false_path -hold -from [get_ports {rst_n presetn}]
