# The region of release 3.0 is built with the region's rules, on release
# 3.0's tile and from the patched copy of the RTL that make
# low-power-source writes.
TILE_RESULTS := $(ROOT)/build/rtu_tile_lp/orfs/results/$(PLATFORM)/rtu_tile/base
TILE_NETLIST := $(TILE_RESULTS)/6_final.v
ECO_DB_IN := $(RESULTS)/6_2_setup.odb
include flow/rtu_region/rules.mk
RTL_LIST := flow/rtu_region_lp/rtl_files.txt
$(STAMPS)/synth: $(ROOT)/build/rtu_lp/src/done

# The tile's sign-off views are timed in the flow, so they must be made first.
$(STAMPS)/synth $(STAMPS)/floorplan: $(foreach c,slow typ fast,$(TILE_SIGNOFF_VIEWS)/rtu_tile_$(c).lib)
$(TILE_SIGNOFF_VIEWS)/%.lib:
	@echo "$@ is missing: make LEVEL=rtu_tile_lp signoff-views"; exit 1

# The estimates follow the slow corner's extraction rules, and their
# settings are inputs of every stage that times.
export PNR_RULES_FILE = $(RULES_DIR)/rcx_slow.rules
STAGE_FILES_place = flow/common/layer_rc.tcl tools/estimates.tcl $(PNR_RULES_FILE) flow/rtu_region_lp/global_place.tcl
STAGE_FILES_cts = flow/rtu_region_lp/cts.tcl
$(STAMPS)/floorplan: $(PNR_RULES_FILE)

# HAND-OFF
# Release 3.0's hand-off is made by make low-power-handoff, into its own
# folder.
LEVEL_GOALS := finish eco equivalence scan-check
HANDOFF_TILE_EXTRACTION := $(ROOT)/build/rtu_tile_lp/extraction

# SPLIT NETS
# The router can leave a branch of a net listed ahead of the segment that
# leads to its start. Sign-off's extraction then finds the net partly
# without parasitics, although its metal is whole. Each net that sign-off's
# extraction of the routed layout shows split is written again in the
# final DEF with its paths in the order in which they join, the shapes
# unchanged.
ECO_DEF_FIX = $(PYTHON) flow/common/spef_splits.py $(ECO_SPEF) > $(BUILD)/split_nets.txt && \
  $(PYTHON) flow/common/def_wire_order.py --nets $(BUILD)/split_nets.txt $(RESULTS)/7_eco.def $(RESULTS)/7_eco.def.tmp && \
  mv $(RESULTS)/7_eco.def.tmp $(RESULTS)/7_eco.def
ECO_VARS += ECO_DEF_FIX

# The hold stage keeps the goal's 0.05 ns and 10 ps for the rest of the
# extraction's spread.
ECO_HOLD_MARGIN := 0.06

# SETUP STAGE
# Before the hold stage, paths under the margin on sign-off's slow-corner
# parasitics of the routed layout are repaired by sizing and buffering, and
# the nets that changed are routed again.
ECO_SETUP_MARGIN := 0.15
ECO_SETUP_LOG = $(ORFS_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/6_2_setup.log
$(RESULTS)/6_2_setup.odb: $(STAMPS)/eco $(RESULTS)/6_final.gds $(ECO_SPEF) flow/rtu_region_lp/eco_setup.tcl
	DB_IN=$(RESULTS)/6_final.odb ECO_LIBS="$(lib_slow)" ECO_SDC=$(abspath $(FLOW_SDC)) \
	  ECO_SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) FILL_CELLS="$(FILL_CELLS)" \
	  ECO_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_BATCH) $(ROOT)/flow/rtu_region_lp/eco_setup.tcl > $(ECO_SETUP_LOG) 2>&1 || { tail $(ECO_SETUP_LOG); exit 1; }
	@grep -E "^setup endpoints|^setup stage|^worst slack" $(ECO_SETUP_LOG)
ECO_VARS += ECO_SETUP_MARGIN

# FLOORPLAN CHECK
# The tile of release 3.0 has an outline of its own.
FLOORPLAN_CHECK_OPTIONS += --config rtu_tile=flow/rtu_tile_lp --config rtu_region=flow/rtu_region_lp
