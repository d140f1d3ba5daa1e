# CLOCKS
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Placement and routing leave scan_en and test_mode free, so that the shift
# paths between the flops get hold repair together with the functional ones,
# at the functional clocks. The sign-off modes hold them by case analysis.

source [file join [file dirname [info script]] rtu_region_160_common.sdc]

# SCAN PORTS
# scan_en only changes in shift, where it has 10 ns of a 40 ns cycle. At
# the functional clocks its budget only keeps its buffer tree shallow, and
# 2.0 ns, as at 150 MHz, left its paths to the pclk registers short of the
# 6.25 ns crossing bound.
set_input_delay {*}$core_edge -max 1.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_edge -max 1.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_edge -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_edge -max 2.85 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_input_delay {*}$apb_edge -max 8.0 $apb_scan_in
set_input_delay {*}$apb_edge -min 0.0 $apb_scan_in
set_output_delay {*}$core_edge -max 3.4 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$apb_edge -max 8.0 $apb_scan_out
set_output_delay {*}$apb_edge -min 0.0 $apb_scan_out

# RESETS AND TEST MODE
# The functional bound covers the bypassed reset as well.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n presetn test_mode}]
# These inputs have no clock, so no hold check applies at the port.
set_false_path -hold -from [get_ports {rst_n presetn test_mode}]
