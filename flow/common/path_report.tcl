# DESIGN
# Either the region alone, as sign-off times it with the tile's views, or the
# flat region with its four tiles.
if {[info exists ::env(PATH_DB)]} {
  foreach lib $::env(PATH_LIBS) {
    read_liberty $lib
  }
  read_db $::env(PATH_DB)
  read_spef $::env(PATH_SPEF)
} else {
  set ::env(FLAT_LIBS) $::env(PATH_LIBS)
  source $::env(PATH_FLAT_DESIGN)
}

# CONSTRAINTS
# Timed as sign-off times them: on-chip variation, recovery, removal and
# gated clock checks on, and the parasitics read again after the
# constraints, since a constraint that asks for an arrival leaves each net's
# reduced model behind a later load.
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {[info exists ::env(PATH_DB)]} {
  read_spef $::env(PATH_SPEF)
} else {
  foreach tile $tiles {
    read_spef -path [get_name $tile] $::env(TILE_SPEF)
  }
  read_spef $::env(REGION_SPEF)
}

# PATHS
# Twenty paths of each group with one path an endpoint, so that the summary
# can take the worst twenty of the design.
set count $::env(PATH_COUNT)
set side $::env(PATH_SIDE)
set limit {}
if {[info exists ::env(PATH_SLACK_MAX)]} {
  set limit [list -slack_max $::env(PATH_SLACK_MAX)]
}
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$limit \
  -format full_clock_expanded -fields {fanout cap slew input_pin net} -digits 4 > $::env(PATH_REPORT)
report_parasitic_annotation
puts "worst slack $side [format %.4f [sta::worst_slack -$side]]"
