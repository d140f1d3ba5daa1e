CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON ?= python3
ifndef PNR_BATCH
include $(ROOT)/tools/tools.mk
endif
OPENROAD ?= openroad

CHECK_THREADS ?= 4
# Corners and modes of one check run side by side.
CHECK_JOBS ?= 3
CHECK_DIR := $(ROOT)/build/checks
CHECK_SCRIPTS := $(ROOT)/signoff/checks
CHECK_TILE_RESULTS ?= $(ROOT)/build/rtu_tile/orfs/results/ihp-sg13g2/rtu_tile/base
CHECK_REGION_RESULTS ?= $(ROOT)/build/rtu_region/orfs/results/ihp-sg13g2/rtu_region/base
CHECK_TILE_VIEWS ?= $(ROOT)/build/rtu_tile/views
# The region's final layout is the one after its hold ECO.
CHECK_REGION_FINAL ?= 7_eco
# The region's constraints, by mode
CHECK_SDC_NAME ?= rtu_region
CHECK_TARGETS := check-flat check-views check-abutment check-tm2 check-xprop

.PHONY: check-signoff-scripts $(CHECK_TARGETS) check-force
$(CHECK_TARGETS): NUM_CORES = $(CHECK_THREADS)

# LIBRARIES
# The flow's copies of the memory views have the read data's load limit in
# the library's unit, and the kit's own views serve where they are missing.
CHECK_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
check_sram = $(firstword $(wildcard $(ROOT)/build/sram_views/$(CHECK_SRAM)_$(1).lib) $(PLATFORM_DIR)/lib/$(CHECK_SRAM)_$(1).lib)
check_libs_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call check_sram,slow_1p08V_125C)
check_libs_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call check_sram,typ_1p20V_25C)
check_libs_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call check_sram,fast_1p32V_m55C)

# TARGETS
CHECK_LATENCY_MAX := 5.1
CHECK_SKEW_MAX := 0.7
CHECK_VIEW_LIMIT_PS := 50
CHECK_PERIOD ?= 6.666
CHECK_SETUP_UNCERTAINTY := 0.2
CHECK_HOLD_UNCERTAINTY := 0.05
CHECK_TM2_WIDTH_UM := 5
CHECK_TM2_RUN_UM := 50
CHECK_TM2_SPACE_UM := 5

# ALL CHECKS
# Each check runs even when one before it fails.
check-signoff-scripts:
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory -j$(CHECK_JOBS) -f $(CHECKS_MK) ROOT=$(ROOT) $$target; then \
	    passed=$$((passed + 1)); echo "PASS $$target"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$target"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# FLAT TIMING
# The region with its four tiles as netlists and parasitics, in each mode at
# the slow and fast corners, one session each. The file name gives both.
# Netlists and parasitics are the sign-off command's own extraction of each
# level's final layout, so every cell on a signal net is timed with the
# corner's own RC.
CHECK_TILE_EXTRACTION ?= $(ROOT)/build/rtu_tile/extraction
CHECK_REGION_EXTRACTION ?= $(ROOT)/build/rtu_region/extraction
check_spef_slow := slow_1p08V_125C.spef
check_spef_typ := typ_1p20V_25C.spef
check_spef_fast := fast_1p32V_m40C.spef
flat_figures := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECK_DIR)/flat/$(mode)_$(corner).txt))
check-flat: $(flat_figures)
	$(PYTHON) $(CHECK_SCRIPTS)/flat_summary.py --latency-max $(CHECK_LATENCY_MAX) --skew-max $(CHECK_SKEW_MAX) $^

# The inputs of corner $(1)
flat_inputs = TILE_NETLIST=$(CHECK_TILE_EXTRACTION)/layout/final.v REGION_NETLIST=$(CHECK_REGION_EXTRACTION)/layout/final.v \
  TILE_SPEF=$(CHECK_TILE_EXTRACTION)/parasitics/$(check_spef_$(1)) \
  REGION_SPEF=$(CHECK_REGION_EXTRACTION)/parasitics/$(check_spef_$(1))

# Each level's extraction is brought up to date with its final layout first.
# The release 1.1 checks name the goal that extracts their own layout.
CHECK_REGION_EXTRACT ?= LEVEL=rtu_region extract
CHECK_TILE_EXTRACT ?= LEVEL=rtu_tile extract
.PHONY: check-extraction
check-extraction:
	$(MAKE) --no-print-directory -j1 -C $(ROOT) $(CHECK_TILE_EXTRACT)
	$(MAKE) --no-print-directory -j1 -C $(ROOT) $(CHECK_REGION_EXTRACT)

$(CHECK_DIR)/flat/%.txt: check-force | check-extraction
	@mkdir -p $(@D)
	rm -f $@
	FLAT_LIBS="$(check_libs_$(word 2,$(subst _, ,$*)))" $(call flat_inputs,$(word 2,$(subst _, ,$*))) \
	  FLAT_SDC=$(ROOT)/constraints/$(CHECK_SDC_NAME)_$(word 1,$(subst _, ,$*)).sdc FLAT_FIGURES=$@.tmp \
	  $(PNR_BATCH) $(CHECK_SCRIPTS)/flat_timing.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.tmp $@

# TIMING VIEWS
# The views checked are those of make handoff, which is brought up to date
# first. They are timed against the flat design with the tiles as netlists,
# in the timer that sign-off uses. Each input's setup and hold and each
# output's latest and earliest clock-to-output are timed on paths, and the
# views must meet these figures within the limit.
CHECK_STA = $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)
CHECK_HANDOFF ?= $(ROOT)/build/handoff
CHECK_HANDOFF_GOAL ?= handoff
CHECK_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(CHECK_SRAM).lef
view_corners := slow typ fast
# The hand-off goal rebuilds what the extraction goals rebuild, so under -j
# it waits for them rather than running the same stages beside them.
.PHONY: check-handoff
check-handoff: check-extraction
	$(MAKE) --no-print-directory -j1 -C $(ROOT) $(CHECK_HANDOFF_GOAL)

# The figures are timed twice: at the constraints' point (every input at
# a zero transition, 20 fF on each output) and loaded, with a transition of
# 150 ps on every input, the clock slew limit, and 60 fF on each output.
CHECK_LOADED_TRANSITION := 0.150
CHECK_LOADED_LOAD := 0.060
view_points := flat loaded
check-views: $(foreach point,$(view_points),$(foreach corner,$(view_corners),$(CHECK_DIR)/views/$(point)_$(corner).ports)) \
  | check-handoff
	@status=0; for point in $(view_points); do for corner in $(view_corners); do \
	  echo "corner $$corner, $$point"; \
	  $(PYTHON) $(CHECK_SCRIPTS)/compare_views.py --limit-ps $(CHECK_VIEW_LIMIT_PS) \
	    --figures $(CHECK_DIR)/views/$${point}_$$corner.ports $(CHECK_HANDOFF)/rtu_region_$$corner.lib || status=1; \
	done; done; exit $$status

# Both levels' SPEF merged into one, for a timer that keeps the parasitics
# of a net on its top net. It is made again only when an input is newer.
CHECK_SPEF_DIR = $(CHECK_DIR)/spef
.PRECIOUS: $(CHECK_SPEF_DIR)/flat_%.spef
$(CHECK_SPEF_DIR)/flat_%.spef: check-force | check-extraction
	@mkdir -p $(@D)
	@region=$(CHECK_REGION_EXTRACTION)/parasitics/$(check_spef_$*); tile=$(CHECK_TILE_EXTRACTION)/parasitics/$(check_spef_$*); \
	if [ -f $@ ] && [ $@ -nt $$region ] && [ $@ -nt $$tile ] && [ $@ -nt $(CHECK_SCRIPTS)/flat_spef.py ]; then exit 0; fi; \
	echo "merge $$region $$tile"; \
	$(PYTHON) $(CHECK_SCRIPTS)/flat_spef.py $$region $$tile -o $@.tmp && mv $@.tmp $@

$(CHECK_DIR)/views/flat_%.ports: $(CHECK_SPEF_DIR)/flat_%.spef check-force | check-extraction
	@mkdir -p $(@D)
	rm -f $@
	FLAT_LEFS="$(CHECK_LEFS)" FLAT_LIBS="$(check_libs_$*)" $(call flat_inputs,$*) FLAT_SPEF=$< \
	  FLAT_SDC=$(ROOT)/constraints/$(CHECK_SDC_NAME)_flow.sdc FLAT_CORNER=$* FLAT_PORTS=$@.tmp \
	  $(CHECK_STA) $(CHECK_SCRIPTS)/flat_view.tcl > $(@D)/flat_$*.log 2>&1 || { tail -5 $(@D)/flat_$*.log; exit 1; }
	mv $@.tmp $@

$(CHECK_DIR)/views/loaded_%.ports: $(CHECK_SPEF_DIR)/flat_%.spef check-force | check-extraction
	@mkdir -p $(@D)
	rm -f $@
	FLAT_LEFS="$(CHECK_LEFS)" FLAT_LIBS="$(check_libs_$*)" $(call flat_inputs,$*) FLAT_SPEF=$< \
	  FLAT_SDC=$(ROOT)/constraints/$(CHECK_SDC_NAME)_flow.sdc FLAT_CORNER=$* FLAT_PORTS=$@.tmp \
	  FLAT_INPUT_TRANSITION=$(CHECK_LOADED_TRANSITION) FLAT_OUTPUT_LOAD=$(CHECK_LOADED_LOAD) \
	  $(CHECK_STA) $(CHECK_SCRIPTS)/flat_view.tcl > $(@D)/loaded_$*.log 2>&1 || { tail -5 $(@D)/loaded_$*.log; exit 1; }
	mv $@.tmp $@

# The check must fail on a slow view with the late clock-to-output of
# hit_valid 60 ps later. A view whose table of that arc is 80 ps late only
# from its second clock transition on must pass at the constraints' point
# and fail loaded. The slow figures of an earlier check-views serve where
# they exist.
CHECK_VIEW_CASE := $(ROOT)/tests/cases/views/shift_arc.py
CHECK_VIEW_CASE_PORTS := $(CHECK_DIR)/views/flat_slow.ports
CHECK_VIEW_CASE_LOADED := $(CHECK_DIR)/views/loaded_slow.ports
CHECK_VIEW_CASE_LINE := "^ +\+[678][0-9]\.[0-9] ps  hit_valid rising_edge \(late\) cell_rise from clk"
.PHONY: check-views-case
check-views-case: | check-handoff
	@for ports in $(CHECK_VIEW_CASE_PORTS) $(CHECK_VIEW_CASE_LOADED); do \
	  [ -f $$ports ] || $(MAKE) --no-print-directory -f $(CHECKS_MK) ROOT=$(ROOT) $$ports || exit 1; \
	done
	$(PYTHON) $(CHECK_VIEW_CASE) $(CHECK_HANDOFF)/rtu_region_slow.lib --pin hit_valid --related clk \
	  --timing-type rising_edge --table cell_rise --shift-ps 60 > $(CHECK_DIR)/views/case_slow.lib
	! $(PYTHON) $(CHECK_SCRIPTS)/compare_views.py --limit-ps $(CHECK_VIEW_LIMIT_PS) \
	  --figures $(CHECK_VIEW_CASE_PORTS) $(CHECK_DIR)/views/case_slow.lib > $(CHECK_DIR)/views/case.txt
	cat $(CHECK_DIR)/views/case.txt
	grep -qE $(CHECK_VIEW_CASE_LINE) $(CHECK_DIR)/views/case.txt
	$(PYTHON) $(CHECK_VIEW_CASE) $(CHECK_HANDOFF)/rtu_region_slow.lib --pin hit_valid --related clk \
	  --timing-type rising_edge --table cell_rise --shift-ps 80 --from-row 1 > $(CHECK_DIR)/views/case_slew.lib
	$(PYTHON) $(CHECK_SCRIPTS)/compare_views.py --limit-ps $(CHECK_VIEW_LIMIT_PS) \
	  --figures $(CHECK_VIEW_CASE_PORTS) $(CHECK_DIR)/views/case_slew.lib > $(CHECK_DIR)/views/case_slew_flat.txt
	! $(PYTHON) $(CHECK_SCRIPTS)/compare_views.py --limit-ps $(CHECK_VIEW_LIMIT_PS) \
	  --figures $(CHECK_VIEW_CASE_LOADED) $(CHECK_DIR)/views/case_slew.lib > $(CHECK_DIR)/views/case_slew_loaded.txt
	cat $(CHECK_DIR)/views/case_slew_loaded.txt
	grep -qE $(CHECK_VIEW_CASE_LINE) $(CHECK_DIR)/views/case_slew_loaded.txt

# TWO ABUTTED COPIES
# The hand-off views of the slow and fast corners, with the technology LEF
# and the hand-off LEF, which OpenROAD needs to link the two copies
abutment_corners := slow fast
check-abutment: | check-handoff
	@mkdir -p $(CHECK_DIR)/abutment
	@status=0; for corner in $(abutment_corners); do \
	  view=$(CHECK_HANDOFF)/rtu_region_$$corner.lib; netlist=$(CHECK_DIR)/abutment/two_copies_$$corner.v; \
	  log=$(CHECK_DIR)/abutment/$$corner.log; \
	  $(PYTHON) $(CHECK_SCRIPTS)/abut_netlist.py $$view > $$netlist || { status=1; continue; }; \
	  ABUT_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHECK_HANDOFF)/rtu_region.lef" \
	  ABUT_CORNER=$$corner ABUT_VIEW=$$view ABUT_NETLIST=$$netlist ABUT_PERIOD=$(CHECK_PERIOD) \
	    ABUT_SETUP_UNCERTAINTY=$(CHECK_SETUP_UNCERTAINTY) ABUT_HOLD_UNCERTAINTY=$(CHECK_HOLD_UNCERTAINTY) \
	    $(CHECK_STA) $(CHECK_SCRIPTS)/abut_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(bus_pins|unchecked_pins|setup_wns_ns|hold_wns_ns|abutment) " $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

# TOPMETAL2 SPACING
check-tm2:
	@status=0; for layout in rtu_tile:$(CHECK_TILE_RESULTS)/6_final.gds rtu_region:$(CHECK_REGION_RESULTS)/$(CHECK_REGION_FINAL).gds; do \
	  $(PYTHON) $(CHECK_SCRIPTS)/tm2_spacing.py $${layout#*:} \
	    --top $${layout%%:*} --width-um $(CHECK_TM2_WIDTH_UM) --run-um $(CHECK_TM2_RUN_UM) --space-um $(CHECK_TM2_SPACE_UM) \
	    || status=1; \
	done; exit $$status

# UNKNOWN CONTROL OUTPUTS
# The kit's memory model and the project's clock gate model stand in for
# the two cells under the RTL.
PDK_ROOT ?= /opt/pdk
CHECK_DESIGN ?= $(ROOT)/designs/rtu_region.json
CHECK_MEMORY_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
check-xprop:
	@mkdir -p $(CHECK_DIR)/xprop
	rtl=$$($(PYTHON) $(ROOT)/flow/common/rtl_files.py $(CHECK_DESIGN)) || exit 1; \
	  printf '%s\n' $(CHECK_MEMORY_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CHECK_MEMORY_MODELS)/$(CHECK_SRAM).v \
	  $(ROOT)/tests/models/sg13g2_slgcp_1.sv $$rtl $(ROOT)/tests/xprop/xprop_tb.sv > $(CHECK_DIR)/xprop/files.f
	$(call run_four_state_sim,$(CHECK_DIR)/xprop/files.f,xprop_tb,FUNCTIONAL,$(CHECK_DIR)/xprop/sim.log)

check-force:
