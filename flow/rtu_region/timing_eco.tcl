# LOAD
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set released_insts [dict create]
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] 1
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Released cells stay where they are while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# BUFFERS AND DELAY CELLS
# Names in the list are those of the netlist; the database keeps the
# brackets of flattened names escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

set touched {}
set buffers 0
set delays 0
set fixes [open $::env(ECO_FIXES)]
foreach line [split [string trim [read $fixes]] "\n"] {
  set kind [lindex $line 0]
  if {$kind eq "buffer"} {
    lassign $line kind name cell x y
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [db_name $name]]
    }
    if {$net eq "NULL"} {
      error "timing ECO: no net $name"
    }
    lappend touched $net
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name timing_eco_buffer_$buffers -net_name timing_eco_net_$buffers
    incr buffers
  } elseif {$kind eq "hold"} {
    lassign $line kind name cell
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findITerm [db_name $name]]
    }
    if {$term eq "NULL"} {
      error "timing ECO: no pin $name"
    }
    lappend touched [$term getNet]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$term getName]] \
      -buffer_name timing_eco_hold_$delays -net_name timing_eco_hold_net_$delays
    incr delays
  } else {
    error "timing ECO: unknown fix $line"
  }
}
close $fixes
utl::info FLW 321 "timing ECO: $buffers buffers, $delays delay cells"

detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The buffered nets and the new ones are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[lsearch -exact $touched $net] < 0 && ![string match timing_eco_* [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 322 "timing ECO: $rerouted nets to route"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# ANTENNAS
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} {
    break
  }
  set placed [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {set inst} else continue}]
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  repair_antennas
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  detailed_route -droute_end_iter 64 -verbose 1
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING
# The flow's own extraction, for the log only: the stages after this one
# read sign-off's.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# RESULTS
set added_list [open $::env(ECO_OUT).added w]
foreach inst [$block getInsts] {
  if {![dict exists $released_insts [$inst getName]]
      && [[$inst getMaster] getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    puts $added_list [$inst getName]
  }
}
close $added_list
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
        || [llength [get_lib_cells -quiet [$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(ECO_OUT).v -remove_cells $physical
write_spef $::env(ECO_OUT).spef
