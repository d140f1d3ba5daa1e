# LOAD
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The slow corner of sign-off's own extraction decides which paths miss.
# The repair itself times on the router's extraction, since the paths that
# it changes lose the parasitics read from a file.
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 4
report_tns -digits 4
set misses [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
utl::info FLW 312 "tower mask setup: [llength $misses] endpoints miss on the sign-off extraction"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Each endpoint that misses on sign-off's parasitics gets its bound
# tightened, for this session only, by its miss and the margin, so that the
# repair sees it miss by as much on the router's extraction.
foreach path $misses {
  set pin [get_property $path endpoint]
  set tighter [expr {-[get_property $path slack] + $::env(ECO_SETUP_MARGIN)}]
  set_max_delay [expr {$::env(ECO_PERIOD) - $tighter}] -ignore_clock_latency -to $pin
  puts "tightened [get_full_name $pin] by [format %.3f $tighter] ns"
}
report_worst_slack -max -digits 4
report_tns -digits 4

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# RELEASED CELLS
# Released cells keep their places, and may change only to a size of the
# same footprint.
set added [dict create]
set added_list [open $::env(ECO_ADDED)]
while {[gets $added_list name] >= 0} {
  dict set added $name 1
}
close $added_list
set released {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released $inst
  }
}
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# REPAIR
set_opt_config -area_per_period 20 -close_reachable 1
repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_last_gasp -skip_placing_again -skip_gate_cloning \
  -skip_buffer_removal -match_cell_footprint
detailed_placement
check_placement -verbose
foreach inst $released {
  $inst setPlacementStatus PLACED
}
report_worst_slack -max -digits 4

# ROUTE
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 311 "tower mask setup: $rerouted nets to route"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
check_antennas

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULTS
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
