# The 160 MHz grade of the tile (release 2.0): release 1.0's outline, pins and
# grid at a 6.25 ns clock. The pin and grid scripts are the base's.

export DESIGN_NAME = rtu_tile
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(RTU_ROOT)/constraints/rtu_tile_160_func.sdc
export RTU_SDC = $(RTU_ROOT)/constraints/rtu_tile_160_flow.sdc
export CORNERS = slow fast

# FLOORPLAN
export DIE_AREA = 0 0 320 2268.00
export CORE_AREA = 1.92 3.78 317.76 2264.22
export MAKE_TRACKS = $(RTU_ROOT)/flow/common/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(RTU_ROOT)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS = $(RTU_ROOT)/flow/rtu_tile/pins.tcl
export PDN_TCL = $(RTU_ROOT)/flow/rtu_tile/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# PLACEMENT
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(RTU_ROOT)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = $(RTU_ROOT)/flow/common/place_repair.tcl

# TIMING REPAIR
# Sign-off extracts the slow corner with 12% more capacitance than the
# flow's nominal rules, so repair keeps some slack in hand.
export SETUP_SLACK_MARGIN = 0.1

# CLOCK TREE
# The cells' fanout limit of 8 holds on clock nets too. CTS_ARGS replaces
# the flow's own tree options. Inverters alone keep the insertion delay
# about 0.3 ns under that of a tree with buffers. A slew aim of 0.15 ns at
# the slow corner keeps the typical clock slew well under its limit of
# 150 ps, where 0.2 ns reached 129 ps.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.1 -max_slew 0.15 \
  -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RTU_ROOT)/flow/common/cts_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(RTU_ROOT)/flow/common/remove_dangling.tcl

# Sign-off times the fast corner with 12% less wire capacitance than the
# flow, which left 10 ps less hold slack there.
export HOLD_SLACK_MARGIN = 0.08

# ROUTING
# Decap cells break the Metal1 rules of the kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
