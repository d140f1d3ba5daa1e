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
# 150 ps. A leaf inverter that drives more than 40 fF of register clock
# pins and wire gets twice its drive. Only leaves change, since a larger
# inverter higher up would speed up its whole branch and break the balance
# that the flat skew needs.
estimate_parasitics -placement
set resized 0
foreach inst [get_cells -quiet clkbuf_*] {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^sg13g2_inv_(\d+)$} $master -> drive] || $drive >= 16} {
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set leaf 1
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match "sg13g2_inv_*" [get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] name]]} {
      set leaf 0
    }
  }
  if {$leaf && [$net capacitance [sta::cmd_scene] max] > 40e-15} {
    replace_cell $inst sg13g2_inv_[expr {2 * $drive}]
    incr resized
  }
}
utl::info FLW 409 "clock leaf inverters made larger: $resized"

# REPAIR AND CLOCK REPORT
source [file join [file dirname [info script]] ../rtu_region/cts.tcl]
