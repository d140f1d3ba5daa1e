# Worst slack of each class of path on a saved stage, with wires estimated,
# extracted by the flow, or read from the sign-off extraction, at one
# corner, for the table of flow against sign-off slack.
foreach lib $::env(CORR_LIBS) {
  read_liberty $lib
}
read_db $::env(CORR_DB)
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
source $::env(CORR_LAYER_FILE)

switch $::env(CORR_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction { extract_parasitics -for_timing }
  spef { read_spef $::env(CORR_SPEF) }
}

proc class_slack {name args} {
  foreach check {max min} {
    set path [lindex [find_timing_paths -path_delay $check {*}$args -group_path_count 1] 0]
    if {$path eq ""} {
      puts [format "CLASS %-34s %s none" $name $check]
    } else {
      puts [format "CLASS %-34s %s %.3f %s" $name $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

set tiles [get_cells -quiet u_tile*]
set gates [get_pins -quiet -hierarchical */GATE]
if {[llength $tiles] > 0} {
  set ring [get_cells u_ring.g_memory*u_mem]
  set pedestal [get_cells u_pedestal.g_memory*u_mem]
  class_slack "ring memory read" -through [get_pins -of_objects $ring -filter "direction == output"]
  class_slack "pedestal memory read" -through [get_pins -of_objects $pedestal -filter "direction == output"]
  class_slack "memory inputs" -to [get_pins -of_objects [concat $ring $pedestal] -filter "direction == input"]
  class_slack "core reset release" -from [get_pins u_core_reset.stage2*/CLK]
  class_slack "clk to pclk" -from [get_clocks clk] -to [get_clocks pclk]
  class_slack "pclk to clk" -from [get_clocks pclk] -to [get_clocks clk]
  class_slack "into the tiles" -to [get_pins -of_objects $tiles -filter "direction == input"]
  class_slack "out of the tiles" -from [get_pins -of_objects $tiles -filter "direction == output"]
  class_slack "inputs" -from [all_inputs]
  class_slack "outputs" -to [all_outputs]
} else {
  class_slack "inputs to registers" -from [all_inputs] -to [all_registers -data_pins]
  class_slack "registers to outputs" -from [all_registers -clock_pins] -to [all_outputs]
  class_slack "inputs to outputs" -from [all_inputs] -to [all_outputs]
}
if {[llength $gates] > 0} {
  class_slack "clock gate enables" -to $gates
}
class_slack "registers to registers" -from [all_registers -clock_pins] -to [all_registers -data_pins]
puts [format "CLASS %-34s max %.3f" "all" [sta::worst_slack -max]]
puts [format "CLASS %-34s min %.3f" "all" [sta::worst_slack -min]]
