# CORNERS
# The constraints are written with every corner loaded, so that the
# register taken as the mean clock arrival is the one nearest the mean at
# all corners together. The written file is then timed one corner at a time.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
source [file join [file dirname [info script]] annotation.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if {$::env(HANDOFF_SDC_OUT) ne ""} {
  write_sdc -digits 6 $::env(HANDOFF_SDC_OUT)
}

# ENDPOINT SLACKS
# The committed and the written constraints must give every endpoint the
# same slack at each corner.
set slacks [open $::env(HANDOFF_SLACKS) w]
foreach corner $corners {
  foreach side {max min} {
    set ends [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set clock [$end target_clk]
      set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
      puts $slacks [format "%s %s %s %s %.6f" $corner $side [get_full_name [get_property $end endpoint]] \
        $clock [get_property $end slack]]
    }
    puts "$corner $side: [llength $ends] endpoints"
  }
}
close $slacks
