# EDGE WINDOWS AT THE PINS
# How far a request, a reset release or a reset assertion may lead the
# receiving clock's edge at the pins and still be taken at that edge, for
# the hand-off layout of each release at the slow and fast corners, timed
# on sign-off's extraction. The interface note quotes the table.
EDGE_WINDOWS := $(ROOT)/build/edge_windows
EDGE_RELEASES := 1.3 2.1 3.0
edge_region_1.3 := $(LOCK_PHASE_EXTRACTION)
edge_region_2.1 := $(GRADE_REGION)/extraction
edge_region_3.0 := $(LOW_POWER_REGION)/extraction
edge_tile_1.3 := $(ROOT)/build/rtu_tile/signoff_views
edge_tile_2.1 := $(GRADE_TILE)/signoff_views
edge_tile_3.0 := $(LOW_POWER_TILE)/signoff_views
edge_sdc_1.3 := constraints/rtu_region_func.sdc
edge_sdc_2.1 := constraints/rtu_region_160_func.sdc
edge_sdc_3.0 := constraints/rtu_region_func.sdc
edge_sram_slow := $(ROOT)/build/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
edge_sram_fast := $(ROOT)/build/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
edge_spef_slow := slow_1p08V_125C
edge_spef_fast := fast_1p32V_m40C
edge_runs := $(foreach release,$(EDGE_RELEASES),$(foreach corner,slow fast,$(EDGE_WINDOWS)/$(release)_$(corner).txt))

.PHONY: edge-windows
edge-windows: $(EDGE_WINDOWS)/table.txt
	@cat $<

$(EDGE_WINDOWS)/table.txt: $(edge_runs) flow/common/edge_table.py
	$(PYTHON) flow/common/edge_table.py $(edge_runs) > $@.tmp
	mv $@.tmp $@

# Each run is redone when the content of its layout, parasitics, views,
# constraints or script changes.
edge_release = $(firstword $(subst _, ,$(notdir $(1))))
edge_corner = $(basename $(lastword $(subst _, ,$(notdir $(1)))))
edge_inputs = $(edge_region_$(call edge_release,$(1)))/layout/final.odb \
  $(edge_region_$(call edge_release,$(1)))/parasitics/$(edge_spef_$(call edge_corner,$(1))).spef \
  $(edge_tile_$(call edge_release,$(1)))/rtu_tile_$(call edge_corner,$(1)).lib \
  $(edge_sdc_$(call edge_release,$(1))) flow/common/edge_windows.tcl

$(edge_runs:.txt=.stamp): FORCE
	@mkdir -p $(EDGE_WINDOWS)
	@$(STAMP) $@ $(foreach file,$(call edge_inputs,$@),--file $(file))

$(edge_runs): %.txt: %.stamp
	EDGE_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(edge_spef_$(call edge_corner,$@)).lib $(edge_sram_$(call edge_corner,$@)) \
	  $(edge_tile_$(call edge_release,$@))/rtu_tile_$(call edge_corner,$@).lib" \
	  EDGE_DB=$(edge_region_$(call edge_release,$@))/layout/final.odb \
	  EDGE_SPEF=$(edge_region_$(call edge_release,$@))/parasitics/$(edge_spef_$(call edge_corner,$@)).spef \
	  EDGE_SDC=$(ROOT)/$(edge_sdc_$(call edge_release,$@)) EDGE_REPORT=$@.tmp \
	  $(OPENROAD) -no_splash -exit -no_init -threads $(NUM_CORES) flow/common/edge_windows.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail $(@:.txt=.log); exit 1; }
	mv $@.tmp $@
