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

# CONNECTIONS BEFORE
# Every net whose pins change loses its wires before routing, so the pins
# of each net are noted first.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set released_insts [dict create]
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] 1
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# PATCH
# Names in the patch are those of the netlist; the database keeps the
# brackets of flattened names escaped.
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 301 "tower mask: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 302 "tower mask: no instance $name"
  }
  return $inst
}

set patch [open $::env(ECO_PATCH)]
set held [dict create]
set added 0
set removed 0
set connected 0
while {[gets $patch line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master x y hold
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$hold eq "hold"} {
        dict set held $name [list $x $y]
      }
      incr added
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 303 "tower mask: $name has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [find_net $net_name]
      incr connected
    }
    remove {
      odb::dbInst_destroy [find_inst [lindex $words 1]]
      incr removed
    }
    fence {
      lassign $words - name low high
      set core [$block getCoreArea]
      set region [odb::dbRegion_create $block $name]
      odb::dbBox_create $region [$core xMin] $low [$core xMax] $high
      set group [odb::dbGroup_create $region $name]
    }
    member {
      lassign $words - name inst_name
      [$block findGroup $name] addInst [find_inst $inst_name]
    }
    default {
      if {$line ne ""} {
        utl::error FLW 304 "tower mask: cannot read '$line'"
      }
    }
  }
}
close $patch
utl::info FLW 305 "tower mask: $added cells added, $removed removed, $connected pins connected"

# Nets left with no driver lose their antenna diodes and go.
set diodes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set others 0
  set antennas {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend antennas [$iterm getInst]
    } else {
      incr others
    }
  }
  if {!$others && ![llength [$net getBTerms]]} {
    foreach inst $antennas {
      odb::dbInst_destroy $inst
      incr diodes
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 306 "tower mask: $diodes antenna diodes removed with their nets"

# PLACEMENT
# Released cells are locked while the new ones are legalized.
proc lock_released {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::released_insts [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

# New cells start beside what they connect to, and the global placer
# spreads them over the free sites around there, because hundreds of them
# start on a few spots. A patch whose spots come from an earlier layout of
# the same cells can keep them (ECO_KEEP_SPOTS).
lock_released LOCKED
if {![info exists ::env(ECO_KEEP_SPOTS)] || !$::env(ECO_KEEP_SPOTS)} {
  global_placement -incremental -skip_io -density $::env(ECO_DENSITY) -keep_resize_below_overflow 0
}

# Joins, taps and clock leaves belong beside the released cell or net that
# they serve, so they go back to their spots before legalizing.
dict for {name spot} $held {
  [$block findInst $name] setLocation {*}$spot
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -digits 3 -fields {fanout cap slew}
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3 -fields {fanout cap slew}
  write_def $::env(ECO_OUT)_placed.def
  exit
}

# REPAIR
# The strobe, its select and the read-back nets cross the outline between
# the north and south bands, so the new nets are buffered and sized for
# slew, capacitance and setup before routing. Released cells stay locked
# and keep their sizes.
foreach inst [$block getInsts] {
  if {[dict exists $released_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
# Released nets that the patch did not touch keep their buffering too.
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]
      && [$net getSigType] ni {POWER GROUND CLOCK}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design
detailed_placement
estimate_parasitics -placement
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "designed"} {
  report_worst_slack -max -digits 4
  report_tns -digits 4
  report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -digits 3 -fields {fanout cap slew}
  report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -format end
  exit
}
# The repair weighs area against slack; here the new cells are few and the
# paths between the bands long, so slack is worth more.
set_opt_config -area_per_period 20 -close_reachable 1
repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_last_gasp -skip_placing_again -skip_gate_cloning -skip_size_down \
  -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
check_placement -verbose
lock_released PLACED
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
report_tns -digits 4
report_worst_slack -max -digits 4
report_checks -path_delay max -group_path_count 5 -digits 4 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repaired"} {
  report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 -digits 3 -fields {fanout cap slew}
  report_checks -path_delay max -to [get_ports {scan_out[2]}] -digits 3 -fields {fanout cap slew}
  exit
}

# The fence of the placement goes, so that the layout carries no region.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# ROUTING
# Only nets whose pins changed are routed again.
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
utl::info FLW 307 "tower mask: $rerouted nets to route"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# ANTENNAS
# Long new nets can break the rules again, so repair and route again while
# the check finds any.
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
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# RESULTS
# The cells that the ECO added, for the stages after it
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
