set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc bus_bits {name} {
  set prefix "$name\["
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [$bterm getName]
    if {[string first $prefix $pin] == 0} {
      lappend bits [list [string range $pin [string length $prefix] end-1] $pin]
    }
  }
  if {![llength $bits]} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# NORTH AND SOUTH EDGES
# Metal2 pins from west to east, centred on the edge.
proc place_row {names edge pitch width height} {
  set start [snap [expr {($width - ([llength $names] - 1) * $pitch) / 2.0}] 0.48]
  set y [expr {$edge eq "north" ? $height - 0.5 : 0.5}]
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $pitch}]
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0} \
      -force_to_die_boundary
    incr index
  }
}

# The samples of column 0 lie west of the clock and those of column 1 east,
# with the frame bits beside the clock.
set sample_bits [bus_bits smp_data]
set half [expr {[llength $sample_bits] / 2}]
place_row [concat [lrange $sample_bits 0 [expr {$half - 1}]] smp_valid clk smp_first \
  [lrange $sample_bits $half end]] north 3.36 $width $height

# The ring data face the channel between the two ring memories in the
# middle of the stripe. The released reset comes from the region registers
# in the south band, like the configuration bus.
set config_bits [concat [bus_bits cfg_wdata] [bus_bits cfg_addr] cfg_we [bus_bits cfg_coef] \
  [bus_bits cfg_shift] [bus_bits cfg_rdata]]
set ring_bits [concat ring_valid ring_first [bus_bits ring_data]]
set trigger_bits [concat hit_valid hit_first [bus_bits hit_data] stat_nbr_err]
set test_bits [concat rst_n scan_en test_mode [bus_bits scan_in] [bus_bits scan_out]]
place_row [concat $config_bits $ring_bits $trigger_bits $test_bits] south 1.44 $width $height

# EAST AND WEST EDGES
# Each row holds a west pin and the east pin that it meets across the
# channel, at the same height on Metal3. Within a bus the first, third and
# second columns alternate bit by bit, so that a passed-through bit enters
# one row away from where it leaves.
proc interleave {bits} {
  set column [expr {[llength $bits] / 3}]
  set rows {}
  for {set index 0} {$index < $column} {incr index} {
    lappend rows [lindex $bits $index] [lindex $bits [expr {2 * $column + $index}]] \
      [lindex $bits [expr {$column + $index}]]
  }
  return $rows
}

proc pair_rows {west east} {
  lmap w $west e $east {list $w $e}
}

# The valid bits gate every passed-through bit, so they sit in the middle
# of their bus.
proc bus_rows {west_valid east_valid west_data east_data} {
  set data [pair_rows [interleave [bus_bits $west_data]] [interleave [bus_bits $east_data]]]
  set middle [expr {[llength $data] / 2}]
  concat [lrange $data 0 [expr {$middle - 1}]] [pair_rows $west_valid $east_valid] \
    [lrange $data $middle end]
}

set rows [concat \
  [bus_rows {nbr_w_valid nbr_w_first} {nbr_e_valid nbr_e_first} nbr_w_data nbr_e_data] \
  [bus_rows [bus_bits win_w_out_valid] [bus_bits win_e_in_valid] win_w_out_data win_e_in_data] \
  [bus_rows [bus_bits win_w_in_valid] [bus_bits win_e_out_valid] win_w_in_data win_e_out_data]]

# A tile taller than the one that set the region's neighbor pins keeps its
# side pins at the same distance from its north edge, since the tiles hang
# from the north band and the region's pins face them.
set row_pitch 3.36
set pin_height $height
if {[info exists ::env(TILE_PIN_HEIGHT)]} {
  set pin_height $::env(TILE_PIN_HEIGHT)
}
set start [expr {[snap [expr {($pin_height + ([llength $rows] - 1) * $row_pitch) / 2.0}] 0.42] + $height - $pin_height}]
set index 0
foreach row $rows {
  set y [expr {$start - $index * $row_pitch}]
  place_pin -pin_name [lindex $row 0] -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.2} \
    -force_to_die_boundary
  place_pin -pin_name [lindex $row 1] -layer Metal3 -location [list [expr {$width - 0.5}] $y] -pin_size {1.0 0.2} \
    -force_to_die_boundary
  incr index
}

# Every port must have a place by now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM FIXED COVER LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 110 "pins without a place: $unplaced"
}
utl::info FLW 111 "placed [llength [$block getBTerms]] pins, [llength $rows] rows on each side"
