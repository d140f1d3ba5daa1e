# CORE RESET TREE
source [file join [file dirname [info script]] ../rtu_region_160/reset_tree.tcl]

# MEMORY CLOCK PINS
# The memories' access time grows with the slew at their clock pins, so
# every inverter that drives one is made an inv_16.
foreach pin [get_pins -hierarchical */A_CLK] {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match "sg13g2_inv_*" $master] && $master ne "sg13g2_inv_16"} {
      replace_cell $cell sg13g2_inv_16
    }
  }
}

# REPAIR AND CLOCK REPORT
source [file join [file dirname [info script]] ../rtu_region/cts.tcl]
