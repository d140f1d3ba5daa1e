# CLOCKS
# The tester shifts both domains at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift holds scan_en high. test_mode is left free, so both the bypassed and
# the synchronized reset are timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rtu_region_160_common.sdc]

# SCAN PORTS
# scan_en serves both domains. The other ports keep their functional
# budgets, so that the paths into and out of the tiles that remain in this
# mode are timed.
set_input_delay {*}$core_edge -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_edge -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_edge -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_edge -max 10.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_input_delay {*}$apb_edge -max 10.0 $apb_scan_in
set_input_delay {*}$apb_edge -min 0.0 $apb_scan_in
set_output_delay {*}$core_edge -max 10.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$apb_edge -max 10.0 $apb_scan_out
set_output_delay {*}$apb_edge -min 0.0 $apb_scan_out

# RESETS AND TEST MODE
# With test_mode high the resets bypass their synchronizers and reach every
# flop directly. The tester changes rst_n, presetn and test_mode only between
# patterns, so half a shift cycle bounds them.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn test_mode}]
# These inputs have no clock, so no hold check applies at the port.
set_false_path -hold -from [get_ports {rst_n presetn test_mode}]
