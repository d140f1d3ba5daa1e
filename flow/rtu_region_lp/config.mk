export DESIGN_NAME = rtu_region
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(RTU_ROOT)/constraints/rtu_region_func.sdc
export RTU_SDC = $(RTU_ROOT)/constraints/rtu_region_flow.sdc
export CORNERS = slow fast

# PARASITICS
export LAYER_PARASITICS_FILE = $(RTU_ROOT)/flow/common/layer_rc.tcl

# MACROS
# The tiles are timed by the views of their final layout with the sign-off
# extraction of each corner.
export TILE_VIEWS = $(RTU_ROOT)/build/rtu_tile_lp/views
export TILE_SIGNOFF_VIEWS = $(RTU_ROOT)/build/rtu_tile_lp/signoff_views
# An abstract of the tile's placement gives no gate area behind its inputs,
# so the router could not see antennas that end inside a tile. The flow
# reads a copy of the LEF made by rules.mk, which gives each input without
# one the gate area of the smallest input buffer.
export TILE_LEF = $(RTU_ROOT)/build/rtu_region_lp/tile_antenna_lef/rtu_tile.lef
# The memories' Liberty comes from run-time copies made by rules.mk.
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS = $(RTU_ROOT)/build/sram_views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(TILE_LEF)
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib $(TILE_SIGNOFF_VIEWS)/rtu_tile_slow.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib $(TILE_SIGNOFF_VIEWS)/rtu_tile_typ.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib $(TILE_SIGNOFF_VIEWS)/rtu_tile_fast.lib

# FLOORPLAN
# The bands follow the tile's height, and the outline, pins and grid are
# release 1.3's.
export DIE_AREA = 0 0 1440 4320
export CORE_AREA = 2.88 3.78 1437.12 4312.98
export MAKE_TRACKS = $(RTU_ROOT)/flow/common/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(RTU_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RTU_ROOT)/flow/rtu_region/macros.tcl
export POST_MACRO_PLACE_TCL = $(RTU_ROOT)/flow/rtu_region/pins.tcl

# The rows stop short of the macros, so the macro placer adds no halo.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(RTU_ROOT)/flow/rtu_region/rows.tcl
export PDN_TCL = $(RTU_ROOT)/flow/rtu_region/pdn.tcl
export POST_PDN_TCL = $(RTU_ROOT)/flow/rtu_region/grid_check.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(RTU_ROOT)/flow/rtu_region_lp/global_place.tcl
export POST_RESIZE_TCL = $(RTU_ROOT)/flow/common/place_repair.tcl

# CLOCK TREE
# The cells' fanout limit of 8 holds on clock nets too, and CTS_ARGS
# replaces the flow's own tree options. The tree allows for the tiles'
# insertion delay from their Liberty. A slew aim of 0.15 ns lowers the
# clock slew at the memories, whose access time grows with it.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.1 -max_slew 0.15 -latency_as_skew \
  -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
export PRE_CTS_TCL = $(RTU_ROOT)/flow/rtu_region/cts_memories.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RTU_ROOT)/flow/rtu_region_lp/cts.tcl
export PRE_DETAIL_ROUTE_TCL = $(RTU_ROOT)/flow/common/remove_dangling.tcl
# Hold into the memories needs this margin.
export HOLD_SLACK_MARGIN = 0.1
# Estimates follow the extraction rules at their nominal capacitance, and
# sign-off extracts the slow corner with 12% more.
export SETUP_SLACK_MARGIN = 0.15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(RTU_ROOT)/flow/rtu_region_160/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RTU_ROOT)/flow/rtu_region_160/antennas.tcl

# ROUTING
# Decap cells break the Metal1 rules of the kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# GDS
# The tile's own GDS is merged into the region's, and the region's GDS stage
# fails without it.
TILE_GDS = $(RTU_ROOT)/build/rtu_tile_lp/orfs/results/$(PLATFORM)/rtu_tile/base/6_final.gds
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds $(TILE_GDS)
override export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
