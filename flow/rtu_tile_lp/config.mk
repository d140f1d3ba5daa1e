# The low-power tile of release 3.0 at 150 MHz: release 1.3's function with
# the clock gates of the low-power patch, on the base's pins and grid.

export DESIGN_NAME = rtu_tile
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(RTU_ROOT)/constraints/rtu_tile_func.sdc
export RTU_SDC = $(RTU_ROOT)/constraints/rtu_tile_flow.sdc
export CORNERS = slow fast

# PARASITICS
export LAYER_PARASITICS_FILE = $(RTU_ROOT)/flow/common/layer_rc.tcl

# FLOORPLAN
export DIE_AREA = 0 0 320 2358.72
export CORE_AREA = 1.92 3.78 317.76 2354.94
export MAKE_TRACKS = $(RTU_ROOT)/flow/common/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(RTU_ROOT)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS = $(RTU_ROOT)/flow/rtu_tile/pins.tcl
# The side pins stand where those of the base's 2,268 um tile stand, from
# the north edge, so that the region's pins stay release 1.3's.
export TILE_PIN_HEIGHT = 2268
export PDN_TCL = $(RTU_ROOT)/flow/rtu_tile/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# PLACEMENT
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(RTU_ROOT)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = $(RTU_ROOT)/flow/common/place_repair.tcl

# TIMING REPAIR
# Estimates follow the extraction rules at their nominal capacitance, and
# sign-off extracts the slow corner with 12% more.
export SETUP_SLACK_MARGIN = 0.1

# CLOCK TREE
# As the base's tree. The gates of the low-power patch are sinks of the
# root tree and each drives a tree of its own below it.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.1 -max_slew 0.15 \
  -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RTU_ROOT)/flow/common/cts_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(RTU_ROOT)/flow/common/remove_dangling.tcl

# Sign-off times the fast corner with 12% less wire capacitance than the
# extraction rules give.
export HOLD_SLACK_MARGIN = 0.08

# ROUTING
# Decap cells break the Metal1 rules of the kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
