# The 160 MHz grade of the region (release 2.1) is built with the region's
# rules, on the grade's tile and with release 1.3's RTL, the tower mask and
# lock phase patches applied (make lock-phase-source).
TILE_RESULTS := $(ROOT)/build/rtu_tile_160/orfs/results/$(PLATFORM)/rtu_tile/base
TILE_NETLIST := $(TILE_RESULTS)/6_final.v
include flow/rtu_region/rules.mk
RTL_LIST := flow/rtu_region/lock_phase_rtl_files.txt

# The flat check times the ports from the mean arrival of every flop of
# both levels, which stands up to 40 ps earlier than the region's alone, so
# the hold stage keeps the sample inputs clear of that as well.
ECO_HOLD_MARGIN := 0.07

# The clock tree stage sources the grade's own scripts.
STAGE_FILES_cts = flow/rtu_region_160/cts.tcl flow/rtu_region_160/reset_tree.tcl

# The patched RTL is a copy made by the release 1.3 rules.
$(STAMPS)/synth: $(ROOT)/build/rtu_region_lock_phase/src/done

# The tile's sign-off views are timed in the flow, so they must be made first.
$(STAMPS)/synth $(STAMPS)/floorplan: $(foreach c,slow typ fast,$(TILE_SIGNOFF_VIEWS)/rtu_tile_$(c).lib)
$(TILE_SIGNOFF_VIEWS)/%.lib:
	@echo "$@ is missing: make LEVEL=rtu_tile_160 signoff-views"; exit 1

# DIAGNOSIS
# The worst late paths of a stage at the slow corner, summarized against
# the placement: make LEVEL=rtu_region_160 diagnosis DIAG_STAGE=3_place
DIAG_STAGE ?= 3_place
DIAG_COUNT ?= 20
DIAG_DIR = $(BUILD)/diagnosis
.PHONY: diagnosis
diagnosis: $(RESULTS)/$(DIAG_STAGE).odb $(RESULTS)/$(DIAG_STAGE).def
	mkdir -p $(DIAG_DIR)
	DIAG_DB=$< DIAG_LIBS="$(lib_slow)" DIAG_SDC=$(abspath $(FLOW_SDC)) DIAG_COUNT=$(DIAG_COUNT) \
	  DIAG_TREE=$(if $(filter $(DIAG_STAGE),$(report_tree)),1,0) \
	  DIAG_PARASITICS=$(if $(filter 5_1_grt,$(DIAG_STAGE)),global_routing,placement) \
	  DIAG_REPORT=$(DIAG_DIR)/$(DIAG_STAGE).rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_BATCH) flow/rtu_region_160/diagnosis.tcl > $(DIAG_DIR)/$(DIAG_STAGE).log 2>&1 \
	  || { tail $(DIAG_DIR)/$(DIAG_STAGE).log; exit 1; }
	$(PYTHON) flow/common/path_summary.py $(DIAG_DIR)/$(DIAG_STAGE).rpt --def $(RESULTS)/$(DIAG_STAGE).def \
	  --long-um 250 > $(DIAG_DIR)/$(DIAG_STAGE).txt
	@cat $(DIAG_DIR)/$(DIAG_STAGE).txt

# HAND-OFF
# The grade's hand-off is made by make grade-handoff, into its own folder.
LEVEL_GOALS := finish eco equivalence scan-check
HANDOFF_SDC_NAME := rtu_region_160
HANDOFF_TILE_EXTRACTION := $(ROOT)/build/rtu_tile_160/extraction

# PATH CLASSES
# The worst late slack of each class of the plan's estimates, on sign-off's
# extraction of the final layout at the slow corner
.PHONY: path-classes
path-classes: $(BUILD)/extraction/done
	CLASS_LIBS="$(lib_slow)" CLASS_DB=$(EXTRACTION)/layout/final.odb CLASS_SDC=$(ROOT)/constraints/rtu_region_160_func.sdc \
	  CLASS_SPEF=$(EXTRACTION)/parasitics/slow_1p08V_125C.spef \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/rtu_region_160/path_classes.tcl > $(BUILD)/path_classes.log 2>&1 \
	  || { tail $(BUILD)/path_classes.log; exit 1; }
	@grep -E "^CLASS|MET\)|VIOLATED" $(BUILD)/path_classes.log
