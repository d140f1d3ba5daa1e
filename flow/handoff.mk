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

ifeq ($(LEVEL),rtu_region)

# INPUTS
handoff_spef_slow := slow_1p08V_125C
handoff_spef_typ := typ_1p20V_25C
handoff_spef_fast := fast_1p32V_m40C
HANDOFF_TILE_EXTRACTION := $(ROOT)/build/rtu_tile/extraction
HANDOFF_SUPPLY_LAYER := TopMetal1
HANDOFF_SDC_LIMIT_PS := 0.1
handoff_region_db := $(RESULTS)/$(FINAL_LAYOUT).odb
handoff_mode_sdc = $(ROOT)/constraints/$(DESIGN_NAME)_$(1).sdc

# The tile is timed by its sign-off views, which are written from its final
# database with sign-off's extraction of each corner. The flow's views of
# the tile have the flow's nominal RC, which made the bus through the tiles
# up to 0.22 ns faster than the flat design at the slow corner.
TILE_SIGNOFF_VIEWS := $(ROOT)/build/rtu_tile/signoff_views
handoff_region_libs = $(patsubst $(TILE_VIEWS)/%,$(TILE_SIGNOFF_VIEWS)/%,$(lib_$(1)))

handoff_files := $(addprefix $(HANDOFF)/,$(DESIGN_NAME).gds $(DESIGN_NAME).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).lib) $(DESIGN_NAME).v rtu_tile.v \
  $(foreach corner,slow fast,$(DESIGN_NAME)_$(corner).spef rtu_tile_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN_NAME)_$(mode).sdc))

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
# Each mode's committed constraints are read on the final database with all
# three corners loaded and written out again. The written file is then
# timed at each corner alone and must give every endpoint the same slack as
# the committed one did at that corner. With several corners loaded, the
# driving cells are written with the slow corner's library, which no other
# corner has, so the library is taken out and each corner finds its own
# sg13g2_buf_2.
handoff_sdc_env = $(foreach corner,$(1),HANDOFF_LIBS_$(corner)="$(call handoff_region_libs,$(corner))" \
  HANDOFF_SPEF_$(corner)=$(EXTRACTION)/parasitics/$(handoff_spef_$(corner)).spef) \
  HANDOFF_CORNERS="$(1)" HANDOFF_DB=$(handoff_region_db)

$(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(handoff_region_db) $(foreach corner,$(HANDOFF_CORNERS),$(TILE_SIGNOFF_VIEWS)/rtu_tile_$(corner).lib \
  $(EXTRACTION)/parasitics/$(handoff_spef_$(corner)).spef) $(HANDOFF_WORK)/views.stamp flow/common/handoff_sdc.py
	$(call handoff_sdc_env,$(HANDOFF_CORNERS)) HANDOFF_SDC=$(call handoff_mode_sdc,$*) HANDOFF_SDC_OUT=$@.tmp \
	  HANDOFF_SLACKS=$(HANDOFF_WORK)/$*_committed.slacks \
	  $(PNR_BATCH) flow/common/handoff_sdc.tcl > $(HANDOFF_WORK)/$*_committed.log 2>&1 \
	  || { tail $(HANDOFF_WORK)/$*_committed.log; exit 1; }
	sed -i '/^set_driving_cell/s/ -library [^ ]*//' $@.tmp
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_env,$(corner)) HANDOFF_SDC=$@.tmp HANDOFF_SDC_OUT= \
	  HANDOFF_SLACKS=$(HANDOFF_WORK)/$*_written_$(corner).slacks \
	  $(PNR_BATCH) flow/common/handoff_sdc.tcl > $(HANDOFF_WORK)/$*_written_$(corner).log 2>&1 \
	  || { tail $(HANDOFF_WORK)/$*_written_$(corner).log; exit 1; };)
	$(PYTHON) flow/common/handoff_sdc.py $@.tmp --committed $(HANDOFF_WORK)/$*_committed.slacks \
	  $(foreach corner,$(HANDOFF_CORNERS),--written $(HANDOFF_WORK)/$*_written_$(corner).slacks) \
	  --limit-ps $(HANDOFF_SDC_LIMIT_PS)
	mv $@.tmp $@

endif
