# Before global routing: the region's layer margins and tile input diodes.
# The diodes join nets that are kept from repair, the tiles' reset branch
# among them, so those nets are freed while the diodes are connected.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
source [file join [file dirname [info script]] ../rtu_region/global_route.tcl]
foreach net $held_nets {
  $net setDoNotTouch 1
}
