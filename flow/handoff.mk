# HAND-OFF
# Made for the region whatever LEVEL is. Each level is first brought up to
# date in a make of its own, without the settings that this make exports
# for its own level.
HANDOFF := $(ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
handoff_make = env $(foreach v,$(CONFIG_VARS),-u $(v)) $(MAKE) --no-print-directory -C $(ROOT) -f $(firstword $(MAKEFILE_LIST))

.PHONY: handoff handoff-files
handoff:
	$(handoff_make) LEVEL=rtu_tile signoff-views extract
	$(handoff_make) LEVEL=rtu_region extract
	$(handoff_make) LEVEL=rtu_region handoff-files

ifneq ($(filter rtu_region rtu_region_160 rtu_region_lp,$(LEVEL)),)

# INPUTS
handoff_spef_slow := slow_1p08V_125C
handoff_spef_typ := typ_1p20V_25C
handoff_spef_fast := fast_1p32V_m40C
HANDOFF_TILE_EXTRACTION ?= $(ROOT)/build/rtu_tile/extraction
HANDOFF_SUPPLY_LAYER := TopMetal1
HANDOFF_SDC_LIMIT_PS := 0.1
handoff_region_db := $(RESULTS)/$(FINAL_LAYOUT).odb
HANDOFF_SDC_NAME ?= $(DESIGN_NAME)
handoff_mode_sdc = $(ROOT)/constraints/$(HANDOFF_SDC_NAME)_$(1).sdc

# The tile is timed by its sign-off views, which are written from its final
# database with sign-off's extraction of each corner. The flow's views of
# the tile have the flow's nominal RC, which made the bus through the tiles
# up to 0.22 ns faster than the flat design at the slow corner.
TILE_SIGNOFF_VIEWS ?= $(ROOT)/build/rtu_tile/signoff_views
handoff_region_libs = $(patsubst $(TILE_VIEWS)/%,$(TILE_SIGNOFF_VIEWS)/%,$(lib_$(1)))

handoff_files := $(addprefix $(HANDOFF)/,$(DESIGN_NAME).gds $(DESIGN_NAME).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).lib) $(DESIGN_NAME).v rtu_tile.v \
  $(foreach corner,slow fast,$(DESIGN_NAME)_$(corner).spef rtu_tile_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(mode)_$(corner).sdc)))

handoff-files: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(handoff_files) flow/common/handoff_manifest.py
	$(PYTHON) flow/common/handoff_manifest.py --root $(ROOT) --output $@ $(handoff_files)

# SETTINGS
# The scripts, the constraints and the libraries of each corner, by content
$(HANDOFF_WORK)/views.stamp: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@$(STAMP) $@ $(foreach file,flow/common/handoff_view.tcl flow/common/handoff_sdc.tcl $(FLOW_SDC) \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(mode))),--file $(file)) \
	  $(foreach corner,$(HANDOFF_CORNERS),--set 'LIBS_$(corner)=$(call handoff_region_libs,$(corner))') \
	  --set 'TOOLS=$(TOOL_VERSIONS)'

# LAYOUT
$(HANDOFF)/$(DESIGN_NAME).gds: $(RESULTS)/$(FINAL_LAYOUT).gds flow/common/handoff_gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/common/handoff_gds.py $< --top $(DESIGN_NAME) --cell rtu_tile --cell $(SRAM)
	cp $< $@

$(HANDOFF)/$(DESIGN_NAME).lef: $(handoff_region_db) flow/common/handoff_lef.tcl flow/common/handoff_lef.py
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$< HANDOFF_LEF=$@.tmp $(PNR_BATCH) flow/common/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 \
	  || { tail $(HANDOFF_WORK)/lef.log; exit 1; }
	$(PYTHON) flow/common/handoff_lef.py $@.tmp --macro $(DESIGN_NAME) --supply-layer $(HANDOFF_SUPPLY_LAYER) \
	  --power VDD --ground VSS
	mv $@.tmp $@

# TIMING VIEWS
# One corner in each session, with only that corner's libraries loaded.
$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(handoff_region_db) $(EXTRACTION)/parasitics/$$(handoff_spef_$$*).spef \
  $(TILE_SIGNOFF_VIEWS)/rtu_tile_%.lib $(HANDOFF_WORK)/views.stamp
	HANDOFF_LIBS="$(call handoff_region_libs,$*)" HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(FLOW_SDC) \
	  HANDOFF_NAME=$(DESIGN_NAME)_$* HANDOFF_LIB=$@.tmp \
	  $(PNR_BATCH) flow/common/handoff_view.tcl > $(HANDOFF_WORK)/$(DESIGN_NAME)_$*.log 2>&1 \
	  || { tail $(HANDOFF_WORK)/$(DESIGN_NAME)_$*.log; exit 1; }
	mv $@.tmp $@

# NETLISTS AND PARASITICS
$(HANDOFF)/$(DESIGN_NAME).v: $(EXTRACTION)/layout/final.v
	cp $< $@

$(HANDOFF)/rtu_tile.v: $(HANDOFF_TILE_EXTRACTION)/layout/final.v
	cp $< $@

$(HANDOFF)/$(DESIGN_NAME)_%.spef: $(EXTRACTION)/parasitics/$$(handoff_spef_$$*).spef
	cp $< $@

$(HANDOFF)/rtu_tile_%.spef: $(HANDOFF_TILE_EXTRACTION)/parasitics/$$(handoff_spef_$$*).spef
	cp $< $@

# CONSTRAINTS
# Sign-off times each mode at each corner in a session of its own, and the
# port budgets count from the register nearest that corner's mean clock
# arrival, so each mode is written once for every corner. The committed file
# is read with only that corner loaded and written out, and the written file
# is then timed alone at the same corner. Every endpoint must keep its slack.
# These sessions run in OpenROAD on sign-off's own database of the layout.
# The place and route tool picked other reference registers at typical and
# fast, and timed output delays from the reference register's early
# latency for setup where sign-off takes the late one, up to 200 ps apart.
# The header of a written file, which holds the date, is dropped, so that a
# rebuild gives the same bytes.
HANDOFF_SDC_DB = $(EXTRACTION)/layout/final.odb
handoff_sdc_mode = $(firstword $(subst _, ,$(1)))
handoff_sdc_corner = $(lastword $(subst _, ,$(1)))
handoff_sdc_spef = $(EXTRACTION)/parasitics/$(handoff_spef_$(call handoff_sdc_corner,$(1))).spef
handoff_sdc_session = HANDOFF_LIBS="$(call handoff_region_libs,$(call handoff_sdc_corner,$(1)))" \
  HANDOFF_DB=$(HANDOFF_SDC_DB) HANDOFF_SPEF=$(call handoff_sdc_spef,$(1)) \
  $(OPENROAD) -no_splash -exit -no_init -threads $(NUM_CORES) flow/common/handoff_sdc.tcl

$(filter %.sdc,$(handoff_files)): $(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_SDC_DB) \
  $$(call handoff_sdc_spef,$$*) $(TILE_SIGNOFF_VIEWS)/rtu_tile_$$(call handoff_sdc_corner,$$*).lib \
  $(HANDOFF_WORK)/views.stamp flow/common/handoff_sdc.py
	HANDOFF_SDC=$(call handoff_mode_sdc,$(call handoff_sdc_mode,$*)) HANDOFF_SDC_OUT=$@.tmp \
	  HANDOFF_SLACKS=$(HANDOFF_WORK)/$*_committed.slacks $(call handoff_sdc_session,$*) \
	  > $(HANDOFF_WORK)/$*_committed.log 2>&1 || { tail $(HANDOFF_WORK)/$*_committed.log; exit 1; }
	sed -i '1,/^current_design/{/^#/d}' $@.tmp
	HANDOFF_SDC=$@.tmp HANDOFF_SDC_OUT= HANDOFF_SLACKS=$(HANDOFF_WORK)/$*_written.slacks $(call handoff_sdc_session,$*) \
	  > $(HANDOFF_WORK)/$*_written.log 2>&1 || { tail $(HANDOFF_WORK)/$*_written.log; exit 1; }
	$(PYTHON) flow/common/handoff_sdc.py $@.tmp --committed $(HANDOFF_WORK)/$*_committed.slacks \
	  --written $(HANDOFF_WORK)/$*_written.slacks --limit-ps $(HANDOFF_SDC_LIMIT_PS)
	mv $@.tmp $@

# The comparison must fail on a written file with one input delay 1 ps later.
HANDOFF_SDC_CASE := tests/cases/handoff_sdc/input_delay.sed
HANDOFF_SDC_CASE_STEM := func_slow
.PHONY: handoff-sdc-case
handoff-sdc-case: $(HANDOFF)/$(DESIGN_NAME)_$(HANDOFF_SDC_CASE_STEM).sdc
	sed -f $(HANDOFF_SDC_CASE) $< > $(HANDOFF_WORK)/case.sdc
	! cmp -s $< $(HANDOFF_WORK)/case.sdc
	HANDOFF_SDC=$(HANDOFF_WORK)/case.sdc HANDOFF_SDC_OUT= HANDOFF_SLACKS=$(HANDOFF_WORK)/case.slacks \
	  $(call handoff_sdc_session,$(HANDOFF_SDC_CASE_STEM)) > $(HANDOFF_WORK)/case.log 2>&1 \
	  || { tail $(HANDOFF_WORK)/case.log; exit 1; }
	! $(PYTHON) flow/common/handoff_sdc.py $(HANDOFF_WORK)/case.sdc \
	  --committed $(HANDOFF_WORK)/$(HANDOFF_SDC_CASE_STEM)_committed.slacks --written $(HANDOFF_WORK)/case.slacks \
	  --limit-ps $(HANDOFF_SDC_LIMIT_PS) > $(HANDOFF_WORK)/case.txt
	cat $(HANDOFF_WORK)/case.txt
	grep -q "^MISS slack differs" $(HANDOFF_WORK)/case.txt

endif
