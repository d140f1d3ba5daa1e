# CORE RESET TREE
source [file join [file dirname [info script]] reset_tree.tcl]

# HOLD OUT OF THE TILES
# At the fast corner the flow's nominal RC puts the tiles' clock pins about
# 0.2 ns further ahead of the region's registers than sign-off's extraction
# does. Hold repair then padded the paths out of the tiles with delay cells
# that cost up to 1.7 ns of setup at the slow corner. These paths are left
# to the hold stage after routing, which reads sign-off's parasitics.
set_false_path -hold -through [get_pins -of_objects [get_cells u_tile*] -filter "direction == output"]

# HOLD FROM THE CORE RESET
# Repair at global route once put 0.8 ns of delay cells at the root of the
# core reset tree, which every recovery path of the region passes, and the
# release missed recovery at the slow corner by 65 ps. Without them,
# sign-off had given every removal path of the region 0.28 ns or more, so
# the paths from the reset synchronizer are left to the hold stage too.
set_false_path -hold -from [get_cells u_core_reset.stage2*]

# MEMORY CLOCK PINS
# The tree builder could not keep its slew aim in this placement, built for
# 2.6 times it and left four ring memories on an inv_4 leaf at 214 ps. The
# memories' access time grows with the slew at their clock pins, so every
# inverter that drives one is made an inv_16.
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
