foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# PARASITICS
# Sign-off's own extraction of the final layout, so that the view has the
# corner's RC rather than the flow's nominal one.
read_spef $::env(HANDOFF_SPEF)
source [file join [file dirname [info script]] annotation.tcl]

# CONSTRAINTS
# The input drivers are left out, because the model would count their
# delay into every arc. Behind the built tree the view carries the
# region's own insertion delay, so the source latency is zero.
set ::rtu_views 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_clock_latency -source 0 [all_clocks]
source [file join [file dirname [info script]] clock_report.tcl]

# MODEL
write_timing_model -library_name $::env(HANDOFF_NAME) $::env(HANDOFF_LIB)
