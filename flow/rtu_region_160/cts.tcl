# After the clock tree: the released core reset built again as a tree, then
# the region's own repair and clock report.
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] ../rtu_region/cts.tcl]
