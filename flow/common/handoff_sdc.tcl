# LAYOUT
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if {$::env(HANDOFF_SDC_OUT) ne ""} {
  write_sdc -digits 6 $::env(HANDOFF_SDC_OUT)
}

# ENDPOINT SLACKS
set slacks [open $::env(HANDOFF_SLACKS) w]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set clocks {}
    foreach clock [list [get_property $end startpoint_clock] [$end target_clk]] {
      lappend clocks [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    }
    puts $slacks [format "%s %s %s %s %.6f" $side [get_full_name [get_property $end endpoint]] {*}$clocks \
      [get_property $end slack]]
  }
  puts "$side: [llength $ends] endpoints"
}
close $slacks
