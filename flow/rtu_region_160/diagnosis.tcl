# The worst late paths of a saved stage, one path an endpoint, as
# full_clock_expanded reports for the path summary. Wires are estimated from
# the placement, or from the global route once it exists, with the clocks
# propagated behind the tree.
foreach lib $::env(DIAG_LIBS) {
  read_liberty $lib
}
read_db $::env(DIAG_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(DIAG_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(DIAG_SDC)
if {$::env(DIAG_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$::env(DIAG_TREE)} {
  read_sdc $::env(DIAG_SDC)
}
report_checks -path_delay max -group_path_count $::env(DIAG_COUNT) -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew input_pin net} -digits 4 > $::env(DIAG_REPORT)
puts "worst slack max [format %.4f [sta::worst_slack -max]]"
