# SETUP STAGE
# The flow's estimates at global route read some long nets across the
# tiles and memories up to 0.5 ns faster than sign-off's extraction of the
# routed layout does (the read-back from the APB to the registers), and the
# first layouts missed by up to 0.07 ns there. This stage reads sign-off's
# slow-corner parasitics of the routed layout, sizes the cells of every path
# under the margin or puts buffers on their long nets, and routes again the
# nets of the cells it changed or added.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 4

set margin $::env(ECO_SETUP_MARGIN)
set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
puts "setup endpoints below $margin ns: [llength $paths]"

# LOAD LIMITS
# Run R5 had one repeater at 603 fF of its 600 on sign-off's parasitics.
# Each buffer or inverter of drive N allows 0.3 N pF at the slow corner, and
# one loaded over 90% of that is doubled.
set doubled {}
foreach inst [get_cells *] {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive] || $drive >= 16} {
    continue
  }
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set load [[get_nets -of_objects $output] capacitance [sta::cmd_scene] max]
  if {$load > 0.9 * 0.3e-12 * $drive} {
    lappend doubled [list $inst sg13g2_${kind}_[expr {2 * $drive}]]
  }
}
puts "drivers near their load limit: [llength $doubled]"

# WEAK DRIVERS
# On paths under the margin, sign-off's parasitics show single-drive gates
# and small inverters on 100 to 370 fF of wire (an a22oi_1 of the APB
# read-back at 146 fF and 1.9 ns of slew), which the estimates had read far
# lighter. Sizing the gates ahead of them gained much less than the repair
# expected. Each driver on such a path gets 50 fF of load for each unit of
# drive: a buffer or inverter is sized up, and any other cell gets a buffer
# beside it.
proc drive_for {load} {
  foreach size {2 4 8 16} {
    if {$load <= 50e-15 * $size} {
      return $size
    }
  }
  return 16
}

set upsized {}
set buffered {}
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set load [$net capacitance [sta::cmd_scene] max]
    set master [get_property $cell name]
    if {![regexp {_(\d+)$} $master -> drive] || $load <= 50e-15 * $drive} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      dict set upsized [get_full_name $inst] [list $inst sg13g2_${kind}_[drive_for $load]]
    } else {
      dict set buffered [get_full_name $net] [list $net $inst sg13g2_buf_[drive_for $load]]
    }
  }
}
puts "weak drivers: [dict size $upsized] sized up, [dict size $buffered] buffered"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach change $doubled {
  replace_cell {*}$change
}
dict for {name change} $upsized {
  replace_cell {*}$change
}
set count 0
dict for {name driver} $buffered {
  lassign $driver net inst cell
  set box [[sta::sta_to_db_inst $inst] getBBox]
  insert_buffer -buffer_cell $cell -net $net \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name setup_buffer_$count -net_name setup_net_$count
  incr count
}
repair_timing -setup -setup_margin $margin -skip_gate_cloning
detailed_placement
check_placement -verbose

# The nets of every cell that changed or is new are routed again.
set touched {}
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
puts "setup stage: $resized cells resized, $added added"
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
