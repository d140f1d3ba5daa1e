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

# CLOCK LEAVES
# The first layout left a leaf inverter driving flops 330 um apart, whose
# 51 fF gave a clock slew of 170 ps at the typical corner, over the limit of
# 150 ps. Every inverter of the tree that drives more than 40 fF is made an
# inv_8, and one that drives more than 80 fF an inv_16.
estimate_parasitics -placement
set resized 0
foreach inst [get_cells -quiet clkbuf_*] {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![string match "sg13g2_inv_*" $master] || $master eq "sg13g2_inv_16"} {
    continue
  }
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set load [[get_nets -of_objects $output] capacitance [sta::cmd_scene] max]
  set target ""
  if {$load > 80e-15} {
    set target sg13g2_inv_16
  } elseif {$load > 40e-15 && $master ne "sg13g2_inv_8"} {
    set target sg13g2_inv_8
  }
  if {$target ne ""} {
    replace_cell $inst $target
    incr resized
  }
}
utl::info FLW 409 "clock tree inverters made larger: $resized"

# REPAIR AND CLOCK REPORT
source [file join [file dirname [info script]] ../rtu_region/cts.tcl]
