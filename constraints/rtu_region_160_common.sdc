# The 160 MHz grade (release 2.0): the port budgets of the locked limits at a
# 6.25 ns clock, and the crossings bounded by one clk period of 6.25 ns.

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
# Timing views are written without the driver, because the model would
# count its delay into every arc.
if {![info exists ::rtu_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# MEMORY READ DATA
# The memory's Liberty limits A_DOUT to 6.4e-14 in a library whose unit is
# 1 pF, which no load meets. Its delay tables end at 0.064 pF, the limit that
# was meant, so the read data pins are held to that.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# SAMPLE INPUT AND L1 ACCEPT
set_input_delay {*}$core_edge -max 2.85 [get_ports {smp_* l1a}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp_* l1a}]

# NEIGHBOR CHAIN
set_input_delay {*}$core_edge -max 3.1 [get_ports nbr_e_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports nbr_e_*]
set_output_delay {*}$core_edge -max 3.1 [get_ports nbr_w_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports nbr_w_*]

# TRIGGERS AND READOUT
set_output_delay {*}$core_edge -max 3.4 [get_ports {hit_* ro_*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {hit_* ro_*}]

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# SCAN CHAINS
# Chains 0 to 7 shift on clk and chain 8 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_in [get_ports {scan_in[8]}]
set apb_scan_out [get_ports {scan_out[8]}]

# EDGE WINDOW INPUTS
# Tile 0 has no window data from the west and tile 3 none from the east, so
# their inputs that face the copy edges are tied invalid. Each tile passes
# one column on without a register and zeroes it while its valid is low, so
# the column that tile 0 passes east and tile 3 passes west is held at zero.
# The tile views carry no logic, so the timer is told so here.
set column [expr {[llength [get_pins u_tile1/win_w_in_data*]] / 3}]
set held [list {u_tile1/win_w_in_valid[1]} {u_tile2/win_e_in_valid[1]}]
for {set bit 0} {$bit < $column} {incr bit} {
  lappend held "u_tile1/win_w_in_data\[$bit\]" "u_tile2/win_e_in_data\[[expr {2 * $column + $bit}]\]"
}
set_case_analysis 0 [get_pins $held]

# CLOCK CROSSINGS
# clk and pclk are asynchronous, and no scan chain mixes them. Every path
# between them ends on a two-flop synchronizer or on a register that is read
# only after a synchronized request or acknowledge, which takes at least two
# cycles of the receiving clock. One clk period bounds the skew between the
# bits of a held word.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
