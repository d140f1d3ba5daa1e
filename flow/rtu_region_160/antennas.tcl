# ANTENNAS
# Port nets are kept from repair, which also kept the antenna repair from
# the four nbr_e nets whose buffers legalization left 100 um from their
# pins, at ratios of 630 to 740 on Metal5. Every net kept from repair, the
# tiles' reset branch included, is freed for the antenna repair alone.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
source [file join [file dirname [info script]] ../rtu_region/antennas.tcl]
foreach net $held_nets {
  $net setDoNotTouch 1
}
