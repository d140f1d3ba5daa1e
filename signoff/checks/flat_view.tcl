source [file join [file dirname [info script]] flat_design.tcl]
if {$unannotated > 0} {
  error "flat view: $unannotated drivers without parasitics"
}

# TIMING MODEL
# The same constraints and settings as the region's own views, so that the
# two models differ only in how the tiles and wires are seen.
set ::rtu_views 1
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name flat_$::env(FLAT_CORNER) $::env(FLAT_VIEW)

# PORT FIGURES
# Each input's setup against each clock, as the model defines it: the data
# path from the port, less the capture clock's insertion delay, plus the
# register's setup time. The worst over the port's endpoints is kept. A
# port whose paths are all bound by set_max_delay (the resets and test_mode)
# has no such figure and is only named.
set figures [open $::env(FLAT_PORTS) w]
set clocks [all_clocks]
set clock_ports {}
foreach clock $clocks {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set inputs 0
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  with_output_to_variable text {report_arrival -digits 6 $port}
  set start {}
  foreach {whole launch rise fall} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text] {
    dict set start $launch [dict create rise $rise fall $fall]
  }
  foreach edge {rise fall} {
    set worst {}
    set bound 0
    foreach end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end check_role] ne "setup"} {
        continue
      }
      if {[$end is_path_delay]} {
        set bound 1
        continue
      }
      set launch [get_name [get_property $end startpoint_clock]]
      set path [expr {[get_property $end arrival] - [dict get $start $launch $edge]}]
      set margin [expr {$path + ([$end margin] - [$end target_clk_delay]) * 1e9}]
      set clock [get_name [$end target_clk]]
      if {![dict exists $worst $clock] || $margin > [dict get $worst $clock]} {
        dict set worst $clock $margin
      }
    }
    dict for {clock margin} $worst {
      puts $figures [format "setup %s %s %s %.5f" [get_full_name $port] $clock $edge $margin]
    }
    if {$bound && ![dict size $worst]} {
      puts $figures "bound [get_full_name $port] - $edge"
    }
  }
  incr inputs
}

# Each output's latest arrival from each clock, at the load that the
# constraints give it. The view's delay arcs leave the derates to the timer
# that reads them, while its checks hold them, so the outputs are timed
# without derates.
unset_timing_derate
set outputs 0
foreach port [all_outputs] {
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay max] {
        puts $figures [format "output %s %s %s %.5f %.5f" [get_full_name $port] [get_name $clock] $edge \
          [get_property $end arrival] $load]
      }
    }
  }
  incr outputs
}
close $figures
puts "port figures: $inputs inputs, $outputs outputs"
