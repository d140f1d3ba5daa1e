# Worst late slack of each class of path in the plan's table of estimates,
# on a database and parasitics of one corner, as sign-off times them.
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_DB)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
read_spef $::env(CLASS_SPEF)

proc class_slack {name args} {
  puts "CLASS $name"
  report_checks -path_delay max {*}$args -group_path_count 1 -format end -digits 3
}

set ring [get_cells u_ring.g_memory*u_mem]
set pedestal [get_cells u_pedestal.g_memory*u_mem]
set tiles [get_cells u_tile*]
class_slack "ring memory read" -through [get_pins -of_objects $ring -filter "direction == output"]
class_slack "pedestal memory read" -through [get_pins -of_objects $pedestal -filter "direction == output"]
class_slack "core reset release into tiles" -from [get_pins u_core_reset.stage2*/CLK] -to [get_pins u_tile*/rst_n]
class_slack "core reset release, region" -from [get_pins u_core_reset.stage2*/CLK]
class_slack "clk to pclk crossings" -from [get_clocks clk] -to [get_clocks pclk]
class_slack "pclk to clk crossings" -from [get_clocks pclk] -to [get_clocks clk]
class_slack "into the tiles" -to [get_pins -of_objects $tiles -filter "direction == input"]
class_slack "out of the tiles" -from [get_pins -of_objects $tiles -filter "direction == output"]
class_slack "all" 

# MEMORY PINS
# The clock slew at each memory's clock pin and the load on its read data
# pins, which set the memory's access time
set worst_slew 0.0
set worst_load 0.0
foreach memory [concat $ring $pedestal] {
  set name [get_full_name $memory]
  set slew [get_property [get_pins $name/A_CLK] slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  foreach pin [get_pins $name/A_DOUT*] {
    set net [get_nets -of_objects $pin]
    set load [$net capacitance [sta::cmd_scene] max]
    set worst_load [expr {max($worst_load, $load)}]
  }
}
puts [format "memory clock slew at most %.1f ps, read data load at most %.1f fF" \
  [expr {$worst_slew * 1e3}] [expr {$worst_load * 1e15}]]
