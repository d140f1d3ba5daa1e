# Estimated parasitics of a placed or globally routed layout, written as SPEF
# for a comparison with the sign-off extraction of the final layout.
foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_DB)
read_sdc $::env(RC_SDC)

set ::env(RC_CORNER) $::env(RC_CORNER)
source $::env(RC_LAYER_FILE)

estimate_parasitics -$::env(RC_MODE) -spef_file $::env(RC_SPEF)
