# The 160 MHz grade (release 2.0): the tile's budgets at a 6.25 ns clock,
# derived in the tile budgets note, section "The 160 MHz grade".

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

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# SAMPLES FROM THE NORTH BAND
set_input_delay {*}$core_edge -max 2.85 [get_ports smp_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports smp_*]

# CONFIGURATION, RESET AND TEST FROM THE SOUTH BAND
set south_inputs [get_ports {cfg_coef* cfg_shift* cfg_we cfg_addr* cfg_wdata* rst_n test_mode}]
set_input_delay {*}$core_edge -max 2.85 $south_inputs
set_input_delay {*}$core_edge -min 0.0 $south_inputs
set_output_delay {*}$core_edge -max 2.85 [get_ports cfg_rdata*]
set_output_delay {*}$core_edge -min 0.0 [get_ports cfg_rdata*]

# RING, HITS AND STATUS TO THE SOUTH
set_output_delay {*}$core_edge -max 2.85 [get_ports {ring_* hit_* stat_nbr_err}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {ring_* hit_* stat_nbr_err}]

# NEIGHBOR CHAIN AND WINDOW DATA
# Every neighbor port leaves 1.85 ns inside the tile for a register path.
set neighbor_inputs [get_ports {nbr_e_* win_e_in_* win_w_in_*}]
set neighbor_outputs [get_ports {nbr_w_* win_w_out_* win_e_out_*}]
set neighbor_outside 4.2
set_input_delay {*}$core_edge -max $neighbor_outside $neighbor_inputs
set_input_delay {*}$core_edge -min 0.0 $neighbor_inputs
set_output_delay {*}$core_edge -max $neighbor_outside $neighbor_outputs
set_output_delay {*}$core_edge -min 0.0 $neighbor_outputs

# PASS-THROUGH COLUMNS
# The first east column leaves as the third west column, and the last west
# column as the first east column, without a register. Such a path runs from
# a register of one neighbor through this tile to a register of the other,
# so the two port delays above never apply to it at once. Bound it to 0.9 ns
# inside the tile instead. The timer counts the port delays and the setup
# uncertainty into a max delay, so they are added to the bound.
set lanes [expr {[llength [get_ports nbr_w_data*]] / 24}]
set et_bits [expr {8 * $lanes}]
set window_bits [expr {12 * $lanes}]
set through_names {}
for {set bit 0} {$bit < $et_bits} {incr bit} {
  lappend through_names "nbr_w_data\[[expr {2 * $et_bits + $bit}]\]"
}
for {set bit 0} {$bit < $window_bits} {incr bit} {
  lappend through_names "win_w_out_data\[[expr {2 * $window_bits + $bit}]\]"
  lappend through_names "win_e_out_data\[$bit\]"
}
lappend through_names "win_w_out_valid\[1\]" "win_e_out_valid\[1\]"
set through_outputs [get_ports $through_names]

# Once the tree is built, the input delay counts from the clock arrival at
# its reference pin, but the bound's end does not, so the mean arrival is
# added to the bound. With several corners loaded the largest is taken, which
# leaves the faster corners a looser bound.
set tree_latency 0.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach scene [sta::scenes] {
    # Scenes are names in one timer and objects in the other
    if {[catch {$scene name} corner]} {
      set corner $scene
    }
    set tree_latency [expr {max($tree_latency, [mean_clock_arrival clk $corner])}]
  }
}
set through_bound [expr {$neighbor_outside + 0.9 + $neighbor_outside + 0.2 + $tree_latency}]
set_max_delay $through_bound -from $neighbor_inputs -to $through_outputs
