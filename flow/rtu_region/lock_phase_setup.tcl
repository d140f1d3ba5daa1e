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
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 4
report_tns -digits 4
set misses [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
utl::info FLW 312 "lock phase setup: [llength $misses] endpoints miss on the sign-off extraction"

# Sign-off's own run decides whether anything is under the ECO's setup
# goal at all. This timer reads the same parasitics up to 0.17 ns more
# pessimistically, so its misses cover the paths under the goal there.
if {$::env(ECO_SIGNOFF_SLACK) >= $::env(ECO_SETUP_MARGIN)} {
  set misses {}
  utl::info FLW 313 "lock phase setup: sign-off finds no path under the goal ($::env(ECO_SIGNOFF_SLACK) ns), no repair"
}

# The ECO's own cells that drive a point of a missing path
set added [dict create]
set added_list [open $::env(ECO_ADDED)]
while {[gets $added_list name] >= 0} {
  dict set added $name 1
}
close $added_list
set drivers [dict create]
foreach path $misses {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set slash [string last "/" $name]
    if {$slash < 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [string range $name 0 [expr {$slash - 1}]]
    if {[dict exists $added $inst]} {
      dict set drivers $inst [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
    }
  }
}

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
# Released cells keep their places and sizes. The fill goes first, since a
# locked filler stays.
remove_fillers
set released {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released $inst
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# REPAIR
# The repair of release 1.1's stage found no change worth its area on this
# ECO's paths. Each of the ECO's own cells that drives a missing path with
# over 30 fF of load for each unit of drive takes the smallest size of its
# function that has 30 fF a unit. Taking the next size of every such cell
# once loaded their drivers more than it gained and lost 0.074 ns.
set places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
dict for {inst load} $drivers {
  set master [[$block findInst $inst] getMaster]
  set base [regsub {_[0-9]+$} [$master getName] ""]
  set drive [lindex [regexp -inline {_([0-9]+)$} [$master getName]] 1]
  if {$drive eq "" || $load <= 30e-15 * $drive} {
    continue
  }
  set next ""
  set next_drive 0
  foreach cell [get_lib_cells ${base}_*] {
    set size [lindex [regexp -inline {_([0-9]+)$} [get_name $cell]] 1]
    if {$size eq "" || [regsub {_[0-9]+$} [get_name $cell] ""] ne $base || $size <= $drive} {
      continue
    }
    set enough [expr {$load <= 30e-15 * $size}]
    set next_enough [expr {$next ne "" && $load <= 30e-15 * $next_drive}]
    if {$next eq "" || ($enough && (!$next_enough || $size < $next_drive)) || (!$enough && !$next_enough && $size > $next_drive)} {
      set next [get_name $cell]
      set next_drive $size
    }
  }
  if {$next ne ""} {
    replace_cell $inst $next
    puts "sized $inst from [$master getName] to $next"
  }
}

# TIES
# A tie of the patch can hold pins spread over the region (the reset pins
# of the held answer's flops and of the core ready synchronizer), where its
# one net gave them up to 2.9 ns of slew. Each pin gets its own tie beside
# it.
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $added [$inst getName]] || ![regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set pin [[$output getMTerm] getName]
    foreach load $loads {
      set tie [odb::dbInst_create $block $master lock_phase_tie_$ties]
      set tie_net [odb::dbNet_create $block lock_phase_tie_net_$ties]
      $tie_net setSigType SIGNAL
      $tie setLocation {*}[[$load getInst] getLocation]
      $tie setPlacementStatus PLACED
      $load disconnect
      $load connect $tie_net
      [$tie findITerm $pin] connect $tie_net
      incr ties
    }
    puts "tie [$inst getName] split over [llength $loads] pins"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    break
  }
}

# Released drivers keep their sizes, so one on a missing path with over
# 50 fF of load for each unit of drive gets a new buffer beside it (a
# buf_1 of the APB read-back at 85 fF, where the ECO's routes made its net
# longer).
set weak [dict create]
foreach path $misses {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set slash [string last "/" $name]
    if {$slash < 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[dict exists $added [get_full_name $inst]]} {
      continue
    }
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq "" || ![regexp {^sg13g2_.*_(\d+)$} [get_name $cell] -> drive]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set load [$net capacitance [sta::cmd_scene] max]
    if {$load > 50e-15 * $drive} {
      set size 16
      foreach candidate {2 4 8 16} {
        if {$load <= 50e-15 * $candidate} {
          set size $candidate
          break
        }
      }
      dict set weak [get_full_name $net] [list $net $inst sg13g2_buf_$size]
    }
  }
}
set count 0
dict for {name driver} $weak {
  lassign $driver net inst cell
  set box [[sta::sta_to_db_inst $inst] getBBox]
  insert_buffer -buffer_cell $cell -net $net \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name lock_phase_setup_buffer_$count -net_name lock_phase_setup_net_$count
  puts "buffered $name after [get_full_name $inst] with $cell"
  incr count
}

detailed_placement
check_placement -verbose
foreach inst $released {
  $inst setPlacementStatus PLACED
}
report_worst_slack -max -digits 4

# ROUTE
# The nets of every cell that was sized or moved are routed again.
set changed [dict create]
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $place} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed [$net getName] 1
      }
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $changed $name] && [dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 311 "lock phase setup: $rerouted nets to route"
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
