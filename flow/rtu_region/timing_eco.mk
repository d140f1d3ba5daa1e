# RELEASE 1.2: TIMING ECO
# Buffers and delay cells on release 1.1's final database, after its hold
# ECO, chosen from the paths that sign-off's extraction of that layout
# gives. The logic is release 1.1's, so the ECO reuses its synthesis, RTL
# and bench.
TIMING_ECO := $(ROOT)/build/rtu_region_timing_eco
TIMING_ECO_EXTRACTION := $(TIMING_ECO)/extraction
TIMING_ECO_HANDOFF := $(ROOT)/build/handoff_timing_eco
TIMING_ECO_SIGNOFF := signoff/rtu_region_timing_eco.toml

.PHONY: timing-eco
timing-eco:
	$(MAKE) --no-print-directory -C $(ROOT) tower-mask
	$(MAKE) --no-print-directory -C $(ROOT) LEVEL=rtu_tile signoff-views extract
	$(tower_mask_level) tower-mask-extract
	$(tower_mask_level) timing-eco-layout

ifeq ($(LEVEL)/$(BUILD_NAME)/$(TOWER_MASK_VIEWS),rtu_region/rtu_region/)

TIMING_ECO_START := $(TOWER_MASK)/eco/tower_mask
TIMING_ECO_SELECT := $(TIMING_ECO)/select
TIMING_ECO_WORK := $(TIMING_ECO)/eco
TIMING_ECO_LOGS := $(TIMING_ECO_WORK)/logs

# PATHS
# Late paths at the slow corner and early ones at the fast corner, of the
# region as sign-off times it and of the flat region with its tiles, on
# sign-off's extraction of the start. The flat design brings in the output
# budgets of the hand-off and the tiles' own clock latency.
TIMING_ECO_SETUP_TARGET := 0.25
TIMING_ECO_HOLD_TARGET := 0.08
timing_eco_spef_slow := slow_1p08V_125C.spef
timing_eco_spef_fast := fast_1p32V_m40C.spef
timing_eco_side_slow := max
timing_eco_side_fast := min
timing_eco_limit_slow := $(TIMING_ECO_SETUP_TARGET)
timing_eco_limit_fast := $(TIMING_ECO_HOLD_TARGET)
timing_eco_tile_lib = $(ROOT)/build/rtu_tile/signoff_views/rtu_tile_$(1).lib
TIMING_ECO_REPORTS := $(foreach mode,func shift,region_slow_$(mode) region_fast_$(mode) flat_slow_$(mode))

$(TIMING_ECO_SELECT)/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(TIMING_ECO_START).def \
	  $(foreach corner,slow fast,--file $(TOWER_MASK_EXTRACTION)/parasitics/$(timing_eco_spef_$(corner))) \
	  --file $(ROOT)/build/rtu_tile/extraction/layout/final.v \
	  $(foreach corner,slow fast,--file $(ROOT)/build/rtu_tile/extraction/parasitics/$(timing_eco_spef_$(corner))) \
	  --file flow/common/path_report.tcl --file signoff/checks/flat_design.tcl \
	  $(foreach mode,func shift,--file constraints/rtu_region_$(mode).sdc) \
	  --set 'TARGETS=$(TIMING_ECO_SETUP_TARGET) $(TIMING_ECO_HOLD_TARGET)'

# A report's name gives the design, corner and mode: region_slow_func.
timing_eco_word = $(word $(2),$(subst _, ,$(1)))
timing_eco_libs = $(filter-out $(TILE_VIEWS)/%,$(lib_$(1)))
timing_eco_design = $(if $(filter region,$(call timing_eco_word,$(1),1)), \
  PATH_LIBS="$(call timing_eco_libs,$(2)) $(call timing_eco_tile_lib,$(2))" \
  PATH_DB=$(TIMING_ECO_START).odb PATH_SPEF=$(TOWER_MASK_EXTRACTION)/parasitics/$(timing_eco_spef_$(2)), \
  PATH_LIBS="$(call timing_eco_libs,$(2))" PATH_FLAT_DESIGN=$(ROOT)/signoff/checks/flat_design.tcl \
  TILE_NETLIST=$(ROOT)/build/rtu_tile/extraction/layout/final.v REGION_NETLIST=$(TOWER_MASK_EXTRACTION)/layout/final.v \
  TILE_SPEF=$(ROOT)/build/rtu_tile/extraction/parasitics/$(timing_eco_spef_$(2)) \
  REGION_SPEF=$(TOWER_MASK_EXTRACTION)/parasitics/$(timing_eco_spef_$(2)))

$(TIMING_ECO_SELECT)/%.rpt: $(TIMING_ECO_SELECT)/inputs.stamp
	PATH_SDC=$(ROOT)/constraints/rtu_region_$(call timing_eco_word,$*,3).sdc PATH_COUNT=2000 \
	  PATH_SIDE=$(timing_eco_side_$(call timing_eco_word,$*,2)) PATH_SLACK_MAX=$(timing_eco_limit_$(call timing_eco_word,$*,2)) \
	  PATH_REPORT=$@.tmp $(call timing_eco_design,$*,$(call timing_eco_word,$*,2)) \
	  $(PNR_BATCH) $(ROOT)/flow/common/path_report.tcl > $(@:.rpt=.log) 2>&1 || { tail $(@:.rpt=.log); exit 1; }
	mv $@.tmp $@
	@tail -1 $(@:.rpt=.log)

# FIXES
# A stage of a late path that takes long because a weak cell drives a long
# net gets a buffer beside that cell. An early endpoint gets a delay cell.
TIMING_ECO_FIX_OPTIONS := --setup-target $(TIMING_ECO_SETUP_TARGET) --hold-target $(TIMING_ECO_HOLD_TARGET) \
  --stage-delay 0.28 --load 0.025 --large-load 0.08 --buffer sg13g2_buf_4 --large-buffer sg13g2_buf_8 \
  --delay-cell sg13g2_dlygate4sd1_1 --fixed 'u_tile.*'

$(TIMING_ECO_SELECT)/fixes.txt: $(addprefix $(TIMING_ECO_SELECT)/,$(addsuffix .rpt,$(TIMING_ECO_REPORTS))) \
  flow/common/timing_fixes.py flow/common/path_summary.py
	$(PYTHON) flow/common/timing_fixes.py \
	  $(foreach report,$(filter %.rpt,$^),$(if $(findstring _slow_,$(report)),--setup,--hold) $(report)) \
	  --def $(TIMING_ECO_START).def $(TIMING_ECO_FIX_OPTIONS) --out $@.tmp
	mv $@.tmp $@

# Diagnosis of the start, for the record
.PHONY: timing-eco-diagnosis
timing-eco-diagnosis: $(addprefix $(TIMING_ECO_SELECT)/,$(addsuffix .rpt,$(TIMING_ECO_REPORTS)))
	$(foreach report,$^,echo "== $(notdir $(report))" && \
	  $(PYTHON) flow/common/path_summary.py $(report) --def $(TIMING_ECO_START).def --long-um 250 &&) true

# PLACE AND ROUTE
TIMING_ECO_VARS := FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
$(TIMING_ECO_WORK)/routed.stamp: $(TIMING_ECO_SELECT)/fixes.txt FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $< --file $(TIMING_ECO_START).def --file flow/rtu_region/timing_eco.tcl --file $(FLOW_SDC) \
	  $(call settings,$(TIMING_ECO_VARS))

$(TIMING_ECO_WORK)/timing_eco.odb: $(TIMING_ECO_WORK)/routed.stamp
	mkdir -p $(TIMING_ECO_LOGS)
	DB_IN=$(TIMING_ECO_START).odb ECO_FIXES=$(TIMING_ECO_SELECT)/fixes.txt ECO_OUT=$(TIMING_ECO_WORK)/timing_eco \
	  ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SLOW_LIBS="$(lib_slow)" ECO_FAST_LIBS="$(lib_fast)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_BATCH) $(ROOT)/flow/rtu_region/timing_eco.tcl > $(TIMING_ECO_LOGS)/routed.log 2>&1 \
	  || { tail $(TIMING_ECO_LOGS)/routed.log; exit 1; }
	@grep -E "FLW-032|^worst slack" $(TIMING_ECO_LOGS)/routed.log

$(TIMING_ECO_WORK)/timing_eco.def $(TIMING_ECO_WORK)/timing_eco.v $(TIMING_ECO_WORK)/timing_eco.added: \
  $(TIMING_ECO_WORK)/timing_eco.odb ;

# GDS
$(TIMING_ECO_WORK)/timing_eco.gds: $(TIMING_ECO_WORK)/timing_eco.odb $(TILE_GDS) $(TOWER_MASK_ECO)/klayout.lyt
	KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(TIMING_ECO_WORK)/timing_eco.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(@:.gds=.tmp.gds) -rd tech_file=$(TOWER_MASK_ECO)/klayout.lyt -rd layer_map="$(GDS_LAYER_MAP)" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TIMING_ECO_LOGS)/merge.log 2>&1 \
	  || { tail $(TIMING_ECO_LOGS)/merge.log; exit 1; }
	mv $(@:.gds=.tmp.gds) $@

# SIGN-OFF EXTRACTION
$(TIMING_ECO)/extraction.stamp: $(TIMING_ECO_WORK)/timing_eco.gds FORCE
	@$(STAMP) $@ --file $(TIMING_ECO_WORK)/timing_eco.def

$(TIMING_ECO_EXTRACTION)/done: $(TIMING_ECO)/extraction.stamp
	rm -f $@
	signoff run $(TIMING_ECO_SIGNOFF) --only parasitics --out $(TIMING_ECO_EXTRACTION) > $(TIMING_ECO)/extraction.log 2>&1; \
	  tail -1 $(TIMING_ECO)/extraction.log
	tail -1 $(TIMING_ECO)/extraction.log | grep -q "SIGNOFF PARTIAL"
	for file in $(patsubst $(EXTRACTION)/%,$(TIMING_ECO_EXTRACTION)/%,$(EXTRACTION_FILES)); do \
	  test -s $$file || { echo "extraction: no $$file"; exit 1; }; done
	touch $@

# FLOORPLAN, CHAINS AND SCAN SHIFT
.PHONY: timing-eco-floorplan timing-eco-scan-check timing-eco-layout
timing-eco-floorplan: $(TIMING_ECO_WORK)/timing_eco.gds $(TILE_PLACED) $(TILE_FLOORPLAN) $(TILE_FINAL)
	$(PYTHON) flow/check_floorplan.py $(FLOORPLAN_CHECK_OPTIONS) $(TILE_PLACED) $(TIMING_ECO_WORK)/timing_eco.def

timing-eco-scan-check: $(TIMING_ECO_WORK)/timing_eco.gds
	$(MAKE) --no-print-directory LEVEL=rtu_region scan-check SCAN_NETLIST=$(TIMING_ECO_WORK)/timing_eco.v \
	  SCAN_DIR=$(TIMING_ECO)/scan_shift

timing-eco-layout: $(TIMING_ECO_WORK)/timing_eco.gds

endif

# CHECKS OF RELEASE 1.2
.PHONY: timing-eco-extract timing-eco-handoff timing-eco-checks timing-eco-lef timing-eco-equivalence
timing-eco-extract: timing-eco
	$(tower_mask_level) $(TIMING_ECO_EXTRACTION)/done

timing-eco-handoff: timing-eco-extract
	$(MAKE) --no-print-directory -C $(ROOT) LEVEL=rtu_tile signoff-views extract
	$(tower_mask_level) handoff-files TOWER_MASK_VIEWS=1 HANDOFF=$(TIMING_ECO_HANDOFF) RESULTS=$(TIMING_ECO)/eco \
	  FINAL_LAYOUT=timing_eco EXTRACTION=$(TIMING_ECO_EXTRACTION)
	$(MAKE) --no-print-directory -C $(ROOT) timing-eco-lef

# The abstract of release 1.2 must equal release 1.1's byte for byte.
timing-eco-lef:
	$(MAKE) --no-print-directory -C $(ROOT) tower-mask-handoff
	cmp $(TOWER_MASK_HANDOFF)/rtu_region.lef $(TIMING_ECO_HANDOFF)/rtu_region.lef
	@echo "release 1.2 abstract equals release 1.1's"

timing-eco-checks: timing-eco-handoff
	$(MAKE) --no-print-directory -f signoff/checks.mk check-signoff-scripts CHECK_DIR=$(ROOT)/build/checks_timing_eco \
	  CHECK_REGION_EXTRACTION=$(TIMING_ECO_EXTRACTION) CHECK_REGION_EXTRACT=timing-eco-extract \
	  CHECK_HANDOFF=$(TIMING_ECO_HANDOFF) CHECK_HANDOFF_GOAL=timing-eco-handoff \
	  CHECK_REGION_RESULTS=$(TIMING_ECO)/eco CHECK_REGION_FINAL=timing_eco \
	  CHECK_DESIGN=$(ROOT)/designs/rtu_region_tower_mask.json

# EQUIVALENCE
# The ECO's final netlist against release 1.1's patched RTL, with the
# synthesis of release 1.1 as the checker's guide.
timing-eco-equivalence: timing-eco
	$(tower_mask_level) BUILD_NAME=rtu_region_timing_eco SYNTH_DIR=$(TOWER_MASK)/synth RTL_LIST=$(TOWER_MASK_RTL) \
	  EQ_NETLIST=$(TIMING_ECO)/eco/timing_eco.v equivalence

# PICTURE
# The README's picture of the ECO: its buffers and delay cells over the
# macros and outline of the final layout.
.PHONY: timing-eco-picture timing-eco-picture-file
timing-eco-picture: timing-eco
	$(tower_mask_level) timing-eco-picture-file

ifeq ($(LEVEL),rtu_region)
timing-eco-picture-file:
	$(PYTHON) flow/common/eco_picture.py $(TIMING_ECO)/eco/timing_eco.def $(TIMING_ECO)/eco/timing_eco.added \
	  doc/images/rtu_region_timing_eco.png $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef))
endif
