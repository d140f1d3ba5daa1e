source [file join [file dirname [info script]] flat_design.tcl]
if {$unannotated > 0} {
  error "flat view: $unannotated drivers without parasitics"
}

# CONSTRAINTS
# The same constraints and settings as the region's own views, so that the
# flat design and the views differ only in how the tiles and wires are seen.
set ::rtu_views 1
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_clock_latency -source 0 [all_clocks]

# LOADED PORTS
# The views' tables are also compared away from the constraints' point,
# with every input at one transition and every output at one load. The
# timer keeps a net's reduced parasitics when its port load changes, so the
# SPEF is read again after the load is set.
set input_transition 0.0
if {[info exists ::env(FLAT_INPUT_TRANSITION)]} {
  set input_transition $::env(FLAT_INPUT_TRANSITION)
  set_input_transition $input_transition [all_inputs]
  set_load $::env(FLAT_OUTPUT_LOAD) [all_outputs]
  read_spef $::env(FLAT_SPEF)
}

# TIMING MODEL
# A model of the flat design serves as a reference only where the timer
# writes it as the views are written, with slew tables, early arcs and the
# derates in its checks. OpenROAD's model has none of these, so it is
# written only on request.
if {[info exists ::env(FLAT_VIEW)] && $::env(FLAT_VIEW) ne ""} {
  write_timing_model -library_name flat_$::env(FLAT_CORNER) $::env(FLAT_VIEW)
}

# PORT FIGURES
# Each input's setup and hold against each clock, as the model defines
# them. Setup is the data path from the port, less the capture clock's
# insertion delay, plus the register's setup time, and hold is the capture
# clock's insertion delay plus the hold time, less the data path. Both take
# the constraints' derates, and the worst over the port's endpoints is kept.
# A port whose paths are all bound by set_max_delay (the resets and
# test_mode) has no setup figure and is only named.
set figures [open $::env(FLAT_PORTS) w]
puts $figures "input_transition $input_transition"
set clocks [all_clocks]
# OpenROAD reports no arrival at a port before its first path search, so a
# search is run first.
sta::worst_slack -max
set clock_ports {}
foreach clock $clocks {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend ports $port
  }
}

# Each path search costs a pass over the whole design. Ports whose fanouts
# end on different registers therefore share a search, since the worst path
# to each endpoint then comes from its own port.
set groups {}
set members {}
foreach port $ports {
  set ends [lmap pin [get_fanout -from $port -flat -endpoints_only] {get_full_name $pin}]
  set excluded {}
  foreach end $ends {
    if {[dict exists $members $end]} {
      foreach index [dict get $members $end] {
        dict set excluded $index 1
      }
    }
  }
  set index 0
  while {[dict exists $excluded $index]} {
    incr index
  }
  if {$index == [llength $groups]} {
    lappend groups [list $port]
  } else {
    lset groups $index [concat [lindex $groups $index] [list $port]]
  }
  foreach end $ends {
    dict lappend members $end $index
  }
}
puts "input ports: [llength $ports] in [llength $groups] searches of each edge"

set starts {}
foreach port $ports {
  # OpenROAD runs the captured command in a scope of its own.
  with_output_to_variable text [list report_arrival -digits 6 $port]
  set arrival {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)}
  foreach {whole launch rise_min rise_max fall_min fall_max} [regexp -all -inline $arrival $text] {
    dict set starts [get_full_name $port] $launch [dict create min [dict create rise $rise_min fall $fall_min] \
      max [dict create rise $rise_max fall $fall_max]]
  }
}

set worst {}
set bound {}
set timed {}
foreach group $groups {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $group -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 1] {
      set role [$end check_role]
      if {$role ni {setup hold}} {
        continue
      }
      set port [get_full_name [get_property $end startpoint]]
      if {[$end is_path_delay]} {
        dict set bound $port $edge 1
        continue
      }
      set side [expr {$role eq "setup" ? "max" : "min"}]
      set launch [get_name [get_property $end startpoint_clock]]
      set path [expr {[$end data_arrival_time] * 1e9 - [dict get $starts $port $launch $side $edge]}]
      if {$role eq "setup"} {
        set margin [expr {$path + ([$end margin] - [$end target_clk_delay]) * 1e9}]
        dict set timed $port $edge 1
      } else {
        set margin [expr {([$end margin] + [$end target_clk_delay]) * 1e9 - $path}]
      }
      set key [list $role $port [get_name [$end target_clk]] $edge]
      if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
        dict set worst $key $margin
      }
    }
  }
}
dict for {key margin} $worst {
  puts $figures [format "%s %s %s %s %.5f" {*}$key $margin]
}
dict for {port edges} $bound {
  foreach edge [dict keys $edges] {
    if {![dict exists $timed $port $edge]} {
      puts $figures "bound $port - $edge"
    }
  }
}
set inputs [llength $ports]

# Each output's latest and earliest arrival from each clock, at the load
# that the constraints give it. The view's delay arcs leave the derates to
# the timer that reads them, while its checks hold them, so the outputs are
# timed without derates.
unset_timing_derate
set outputs 0
foreach port [all_outputs] {
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach clock $clocks {
    foreach {side kind} {max output min output_min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $side] {
          puts $figures [format "%s %s %s %s %.5f %.5f" $kind [get_full_name $port] [get_name $clock] $edge \
            [expr {[$end data_arrival_time] * 1e9}] $load]
        }
      }
    }
  }
  incr outputs
}
close $figures
puts "port figures: $inputs inputs, $outputs outputs"
