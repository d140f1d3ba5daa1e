read_db $::env(DB_IN)

# TIMING VIEW
# One corner in this session. The constraints leave out the input drivers
# when ::rtu_views is set.
if {$::env(VIEW_LIB) ne ""} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  set ::rtu_views 1
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # A finished layout is read with the corner's own sign-off extraction.
  if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "spef"} {
    read_spef $::env(VIEW_SPEF)
    source [file join [file dirname [info script]] annotation.tcl]
  } elseif {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "extraction"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }

  # Behind a built tree the view carries its latency, which the region's
  # tree balances against.
  if {[info exists ::env(VIEW_CLOCK_TREE)] && $::env(VIEW_CLOCK_TREE)} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    source [file join [file dirname [info script]] clock_report.tcl]
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
}

# LEF VIEW
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
