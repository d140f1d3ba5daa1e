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
