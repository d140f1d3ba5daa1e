# WIRES AND VIAS AS SIGN-OFF EXTRACTS THEM
# The platform's layer values came from other designs. Sign-off extracts
# with the kit's extraction rules and its own cut resistances, which are
# ten times the platform's on Via1 to Via4. Estimates follow the rules where
# the place and route tool can read them.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 0.020
}
set_layer_rc -via TopVia1 -resistance 0.004
set_layer_rc -via TopVia2 -resistance 0.0022
if {[info exists ::env(PNR_ESTIMATE_TCL)] && $::env(PNR_ESTIMATE_TCL) ne ""} {
  source $::env(PNR_ESTIMATE_TCL)
}
