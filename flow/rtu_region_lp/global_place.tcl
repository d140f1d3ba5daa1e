# After global placement: the grade's steps (read capture flops, port
# buffers beside their pins, scan chains by location, port nets kept).
source [file join [file dirname [info script]] ../rtu_region_160/global_place.tcl]

# PORT BUFFERS
# Timing-driven placement can take a port's input buffer out and put logic
# on the port's net. Each input port whose net reaches more than one cell,
# or any cell but a buffer or inverter, gets a buffer beside its pin again,
# and the net from the port to that buffer is kept.
set block [ord::get_db_block]
set restored 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -net [get_name $port] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net]
  $net setDoNotTouch 1
  incr restored
}
utl::info FLW 408 "input buffers put back on $restored ports"

# LONG WIRES
# The APB decode and read-back nets cross the region over the tiles and
# memories, where sign-off's extraction finds more capacitance than the
# estimates do, and one such net of 0.67 pF behind a buf_8 left the
# read-back 0.07 ns short after routing. Every signal wire is cut into
# pieces of at most 600 um by repeaters before timing repair.
repair_design -max_wire_length 600
