LEVEL ?= rtu_tile
LEVELS := rtu_tile rtu_region
NUM_CORES ?= 8

ROOT := $(CURDIR)
PLATFORM := ihp-sg13g2
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
SIGNOFF_SDC_DIR ?= /opt/signoff
OPENROAD ?= openroad
PYTHON ?= python3
RTU_ROOT := $(ROOT)

BUILD_NAME ?= $(LEVEL)
BUILD := $(ROOT)/build/$(BUILD_NAME)
SYNTH_DIR := $(BUILD)/synth
ORFS_HOME := $(BUILD)/orfs
VIEWS := $(BUILD)/views
STAMPS := $(BUILD)/stamps
RULES_DIR := $(BUILD)/rules

empty :=
space := $(empty) $(empty)
comma := ,

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SUFFIXES:
.PHONY: FORCE all level-goals outline timing synth floorplan place cts grt route finish def picture abstract early clean-level

# LEVEL SETTINGS
# A level's config.mk is also the design configuration of the stock flow.
# Its settings are plain assignments, because a default (?=) would take the
# value that this Makefile exports. A make started from another level's
# make would also inherit the settings that only that level exports (its
# pin script, say), so every level setting that comes from the environment
# is dropped first.
level_settings = $(shell sed -n 's/^[[:space:]]*export[[:space:]]\{1,\}\([A-Za-z0-9_]\{1,\}\).*/\1/p' $(1) | sort -u)
$(foreach v,$(call level_settings,$(wildcard flow/*/config.mk)),$(if $(filter environment,$(origin $(v))),$(eval undefine $(v))))
include flow/$(LEVEL)/config.mk
CONFIG_VARS := $(call level_settings,flow/$(LEVEL)/config.mk)

RTL_LIST ?= designs/$(LEVEL).json
RTL_FILES = $(eval RTL_FILES := $(shell $(PYTHON) flow/common/rtl_files.py $(RTL_LIST)))$(RTL_FILES)
SYNTH_SDC ?= $(SDC_FILE)
FLOW_SDC ?= $(SDC_FILE)
NETLIST := $(SYNTH_DIR)/netlist.v
RESULTS := $(ORFS_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
LEVEL_GOALS ?= place

include tools/tools.mk
-include flow/$(LEVEL)/rules.mk

all:
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) level-goals &&) true

level-goals: $(LEVEL_GOALS)

# STAMPS
# Each stage depends on a stamp that changes only with the content of its
# inputs. Settings of config.mk go to the first stage whose name pattern
# they match, and all others to the floorplan.
stage_patterns_place := PLACE_DENSITY% GPL_% GLOBAL_PLACE% %_RESIZE_% CELL_PAD_% DETAIL_PLACE% \
  DPL_% EARLY_SIZING% SETUP_SLACK_MARGIN TNS_END_PERCENT SKIP_LAST_GASP MAX_REPAIR% SKIP_INCREMENTAL_REPAIR \
  %_PLACE_TCL %_PLACE_SKIP_IO_TCL %_REPAIR_TIMING% REMOVE_ABC_BUFFERS
stage_patterns_cts := CTS_% %_CTS_% SKIP_CTS_% HOLD_SLACK_MARGIN
stage_patterns_grt := %GLOBAL_ROUTE% FASTROUTE_TCL GRT_% ROUTING_LAYER_ADJUSTMENT %ANTENNA%
stage_patterns_route := %DETAIL_ROUTE% DRT_% FILL_CELLS %_FILLCELL_%
stage_patterns_finish := %_DENSITY_FILL_% %_FINAL_% GDS_% %_GDS% ABSTRACT_%
stage_patterns_floorplan := %FLOORPLAN% MACRO_PLACE% MACRO_PLACEMENT% %_MACRO_PLACE_% %PDN% %TAPCELL% IO_% %_IO_%

late_vars := $(foreach s,place cts grt route finish,$(filter $(stage_patterns_$(s)),$(CONFIG_VARS)))
stage_vars_floorplan := $(filter-out $(filter-out $(filter $(stage_patterns_floorplan),$(CONFIG_VARS)),$(late_vars)),$(CONFIG_VARS))
stage_vars_place := $(filter-out $(stage_vars_floorplan),$(filter $(stage_patterns_place),$(CONFIG_VARS)))
stage_vars_cts := $(filter-out $(stage_vars_floorplan) $(stage_vars_place),$(filter $(stage_patterns_cts),$(CONFIG_VARS)))
stage_vars_grt := $(filter-out $(stage_vars_floorplan) $(stage_vars_place) $(stage_vars_cts),$(filter $(stage_patterns_grt),$(CONFIG_VARS)))
stage_vars_route := $(filter-out $(stage_vars_floorplan) $(stage_vars_place) $(stage_vars_cts) $(stage_vars_grt),$(filter $(stage_patterns_route),$(CONFIG_VARS)))
stage_vars_finish := $(filter-out $(foreach s,floorplan place cts grt route,$(stage_vars_$(s))),$(CONFIG_VARS))

stage_before_place := floorplan
stage_before_cts := place
stage_before_grt := cts
stage_before_route := grt
stage_before_finish := route

STAMP = $(PYTHON) $(ROOT)/flow/common/stamp.py --root $(ROOT)
settings = $(foreach v,$(1),--set '$(v)=$(strip $($(v)))')

$(STAMPS)/synth: $(RTL_LIST) FORCE
	@$(STAMP) $@ $(foreach f,$(RTL_FILES) $(RTL_LIST) tools/synth.tcl,--file $(f)) \
	  $(call settings,$(SYNTH_STAMP_VARS))

$(STAMPS)/floorplan: $(NETLIST) FORCE
	@$(STAMP) $@ --file $(NETLIST) --file $(FLOW_SDC) \
	  $(call settings,$(stage_vars_floorplan)) --set 'TOOLS=$(TOOL_VERSIONS)' --set 'CORES=$(NUM_CORES)'

# A level can name further input files of a stage in STAGE_FILES_stage.
$(foreach s,place cts grt route finish,$(STAMPS)/$(s)): $(STAMPS)/%: $(STAMPS)/$$(stage_before_$$*) $$(STAGE_FILES_$$*) FORCE
	@$(STAMP) $@ --file $< $(foreach f,$(STAGE_FILES_$*),--file $(f)) $(call settings,$(stage_vars_$*))

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth
	$(run_synth)

# OUTLINE
# The outline in config.mk comes from this figure of the first synthesis.
OUTLINE_WIDTH ?= 320
outline: $(NETLIST)
	$(PYTHON) flow/common/outline.py $(NETLIST) $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --width $(OUTLINE_WIDTH) --utilization 0.62

# PLACE AND ROUTE
# Each stage reruns only when its stamp has changed, and the stock flow's
# do- targets then redo every step of that stage.
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.gds

# The flow reads a copy of the constraints, which then could not find the
# files that they source, so the copy only sources the real one.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt $(RESULTS)/4_cts.odb
	$(ORFS) do-grt

$(RESULTS)/5_route.odb: $(STAMPS)/route $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(STAMPS)/finish $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

$(RESULTS)/6_final.v: $(RESULTS)/6_final.gds ;

# TIMING REPORT
# One corner in a session, with the committed constraints. Wires are
# estimated from the placement up to global routing and extracted after
# detailed routing, and clocks are propagated once the tree is built.
REPORT_STAGE ?= 3_place
REPORT_CORNER ?= slow
REPORT_SDC ?= $(FLOW_SDC)
REPORT_FILE = $(BUILD)/timing_$(REPORT_STAGE)_$(REPORT_CORNER)$(REPORT_SUFFIX).rpt
report_routed := 5_route 6_final
report_tree := 4_cts 5_1_grt $(report_routed)
timing: $(RESULTS)/$(REPORT_STAGE).odb
	DB_IN=$< REPORT_SDC=$(abspath $(REPORT_SDC)) REPORT_LIBS="$(lib_$(REPORT_CORNER))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT_PARASITICS=$(if $(filter $(REPORT_STAGE),$(report_routed)),extraction,placement) \
	  REPORT_CLOCK_TREE=$(if $(filter $(REPORT_STAGE),$(report_tree)),1,0) \
	  $(PNR_BATCH) $(ROOT)/flow/common/report_timing.tcl > $(REPORT_FILE) 2>&1 || { tail $(REPORT_FILE); exit 1; }
	@grep -E "^(worst slack|tns|Design area|clock .* corner)" $(REPORT_FILE)

# DEF AND PICTURES
# Other tools read layouts as DEF, not as the database.
$(RESULTS)/%.def: $(RESULTS)/%.odb
	DB_IN=$< DEF_OUT=$@ $(PNR_BATCH) $(ROOT)/flow/common/write_def.tcl > $(RESULTS)/$*.def.log 2>&1 \
	  || { tail $(RESULTS)/$*.def.log; exit 1; }

PICTURE_STAGE ?= 3_place
picture: $(RESULTS)/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$(BUILD)/$(LEVEL)_$(PICTURE_STAGE).png \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CELL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  $(OPENROAD) -exit -no_init $(ROOT)/flow/common/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail $(BUILD)/picture.log; exit 1; }
	@echo $(BUILD)/$(LEVEL)_$(PICTURE_STAGE).png

# TIMING VIEWS
# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output.
ABSTRACT_STAGE ?= place
stage_odb_floorplan := 2_floorplan
stage_odb_place := 3_place
stage_odb_cts := 4_cts
stage_odb_grt := 5_1_grt
stage_odb_route := 5_route
stage_odb_finish := 6_final
ABSTRACT_DB = $(RESULTS)/$(stage_odb_$(ABSTRACT_STAGE)).odb
VIEW_CORNERS := slow typ fast
lib_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
lib_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
lib_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

abstract: $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(c).lib) $(VIEWS)/$(DESIGN_NAME).lef

$(STAMPS)/views: $(STAMPS)/$(ABSTRACT_STAGE) FORCE
	@$(STAMP) $@ --file $< --file $(FLOW_SDC) --file flow/common/abstract.tcl \
	  --set 'STAGE=$(ABSTRACT_STAGE)' --set 'CORNERS=$(foreach c,$(VIEW_CORNERS),$(lib_$(c)))'

view_routed := route finish
view_tree := cts grt $(view_routed)
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(STAMPS)/views $(ABSTRACT_DB)
	mkdir -p $(VIEWS)
	DB_IN=$(ABSTRACT_DB) VIEW_SDC=$(abspath $(FLOW_SDC)) VIEW_LIBS="$(lib_$*)" VIEW_LIB=$@ VIEW_LEF= \
	  VIEW_NAME=$(DESIGN_NAME)_$* PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_PARASITICS=$(if $(filter $(ABSTRACT_STAGE),$(view_routed)),extraction,placement) \
	  VIEW_CLOCK_TREE=$(if $(filter $(ABSTRACT_STAGE),$(view_tree)),1,0) \
	  $(PNR_BATCH) $(ROOT)/flow/common/abstract.tcl > $(VIEWS)/$*.log 2>&1 || { tail $(VIEWS)/$*.log; exit 1; }

# SIGN-OFF VIEWS
# The same views of the final layout, read with the sign-off command's
# extraction of each corner, for the sign-off of the level above and its
# hand-off views. The flow of the level above reads the views before.
SIGNOFF_VIEWS := $(BUILD)/signoff_views
view_spef_slow := slow_1p08V_125C
view_spef_typ := typ_1p20V_25C
view_spef_fast := fast_1p32V_m40C
view_spef = $(BUILD)/extraction/parasitics/$(view_spef_$(1)).spef
.PHONY: signoff-views
signoff-views: $(foreach c,$(VIEW_CORNERS),$(SIGNOFF_VIEWS)/$(DESIGN_NAME)_$(c).lib)

$(STAMPS)/signoff_views: $(BUILD)/extraction/done FORCE
	@$(STAMP) $@ $(foreach c,$(VIEW_CORNERS),--file $(call view_spef,$(c))) --file $(FLOW_SDC) \
	  --file flow/common/abstract.tcl --set 'CORNERS=$(foreach c,$(VIEW_CORNERS),$(lib_$(c)))'

$(SIGNOFF_VIEWS)/$(DESIGN_NAME)_%.lib: $(STAMPS)/signoff_views
	mkdir -p $(SIGNOFF_VIEWS)
	DB_IN=$(RESULTS)/$(FINAL_LAYOUT).odb VIEW_SDC=$(abspath $(FLOW_SDC)) VIEW_LIBS="$(lib_$*)" VIEW_LIB=$@ VIEW_LEF= \
	  VIEW_NAME=$(DESIGN_NAME)_$* PLATFORM_DIR=$(PLATFORM_DIR) VIEW_PARASITICS=spef VIEW_SPEF=$(call view_spef,$*) \
	  VIEW_CLOCK_TREE=1 \
	  $(PNR_BATCH) $(ROOT)/flow/common/abstract.tcl > $(SIGNOFF_VIEWS)/$*.log 2>&1 \
	  || { tail $(SIGNOFF_VIEWS)/$*.log; exit 1; }

$(VIEWS)/$(DESIGN_NAME).lef: $(STAMPS)/views $(ABSTRACT_DB)
	mkdir -p $(VIEWS)
	DB_IN=$(ABSTRACT_DB) VIEW_SDC= VIEW_LIBS= VIEW_LIB= VIEW_LEF=$@ \
	  $(PNR_BATCH) $(ROOT)/flow/common/abstract.tcl > $(VIEWS)/lef.log 2>&1 || { tail $(VIEWS)/lef.log; exit 1; }

# SCAN SHIFT
# Random data shifted through every chain of the final netlist, which must
# come out of each scan_out after as many cycles as its chain has flops.
# The cells are modelled from the typical Liberty, which leaves out the
# clock gate, so that has its own model.
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_EXTRA_NETLISTS ?=
SCAN_DEFINES ?=
SCAN_FLOPS ?= $$(grep -cE '^ *sg13g2_s?df' $(SCAN_NETLIST))
SCAN_PLUSARGS ?=
SCAN_TOP = $(basename $(notdir $(SCAN_TESTBENCH)))
SCAN_DIR = $(BUILD)/scan_shift
SCAN_MODELS = $(ROOT)/tests/models/sg13g2_slgcp_1.sv
.PHONY: scan-check
scan-check: $(SCAN_NETLIST) $(SCAN_EXTRA_NETLISTS)
	@test -n "$(SCAN_TESTBENCH)" || { echo "scan-check: no testbench for $(LEVEL)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(firstword $(lib_typ)); write_verilog -noattr $(SCAN_DIR)/cells.v"
	printf '%s\n' $(addprefix +define+,$(SCAN_DEFINES)) $(ROOT)/rtl/rtu_pkg.sv $(SCAN_DIR)/cells.v $(SCAN_MODELS) \
	  $(abspath $(SCAN_NETLIST) $(SCAN_EXTRA_NETLISTS)) $(ROOT)/$(SCAN_TESTBENCH) > $(SCAN_DIR)/files.f
	$(call run_scan_sim,$(SCAN_DIR)/files.f,$(SCAN_TOP),+flops=$(SCAN_FLOPS) $(SCAN_PLUSARGS),$(SCAN_DIR)/sim.log)

# SIGN-OFF EXTRACTION
# The parasitics of each corner with the sign-off command's own rules, and
# the netlist that it writes from the final layout with every cell on a
# signal net, antenna diodes and delay cells included. The sign-off views,
# flat timing and the hand-off views read these. The extraction is redone
# only when the layout changes, because its SPEF carries the date and the
# views would follow every new copy.
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
FINAL_LAYOUT ?= 6_final
EXTRACTION := $(BUILD)/extraction
EXTRACTION_FILES := $(EXTRACTION)/layout/final.v \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(EXTRACTION)/parasitics/$(corner).spef)
.PHONY: extract
extract: $(EXTRACTION)/done

$(STAMPS)/extraction: $(RESULTS)/$(FINAL_LAYOUT).gds FORCE
	@$(STAMP) $@ --file $(RESULTS)/$(FINAL_LAYOUT).def --set 'LAYOUT=$(FINAL_LAYOUT)'

$(EXTRACTION)/done: $(STAMPS)/extraction
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(EXTRACTION) > $(BUILD)/extraction.log 2>&1; \
	  tail -1 $(BUILD)/extraction.log
	tail -1 $(BUILD)/extraction.log | grep -q "SIGNOFF PARTIAL"
	for file in $(EXTRACTION_FILES); do test -s $$file || { echo "extraction: no $$file"; exit 1; }; done
	touch $@

# EXTRACTION RULES BY CORNER
# Sign-off extracts each corner with the kit's rules and its own cut
# resistances, and scales all capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one. The flow's estimates and extraction read copies of
# the rules scaled the same way, made at run time. A flow that times both
# corners in one session reads the slow corner's copy, since repair chases
# setup there, and the region's hold stage reads sign-off's own fast
# parasitics.
rules_factor_slow := 1.12
rules_factor_typ := 1.0
rules_factor_fast := 0.88
$(RULES_DIR)/rcx_%.rules: $(PLATFORM_DIR)/rcx_patterns.rules flow/common/scale_rules.py
	mkdir -p $(@D)
	$(PYTHON) flow/common/scale_rules.py $< $@.tmp --capacitance $(rules_factor_$*)
	mv $@.tmp $@

# FLOW AGAINST SIGN-OFF
# The worst slack of each class of path at global route and after detailed
# routing, as the flow times them, against sign-off's extraction of the
# final layout, at the slow corner for setup and the fast one for hold.
CORRELATION := $(BUILD)/correlation
correlation_run = CORR_LIBS="$(lib_$(2))" CORR_DB=$(RESULTS)/$(3).odb CORR_SDC=$(SDC_FILE) \
  CORR_LAYER_FILE=$(ROOT)/flow/common/layer_rc.tcl CORR_PARASITICS=$(4) CORR_SPEF=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
  PNR_RULES_FILE=$(RULES_DIR)/rcx_$(2).rules \
  $(PNR_BATCH) $(ROOT)/flow/common/correlation.tcl > $(CORRELATION)/$(1)_$(2).log 2>&1 \
  || { tail $(CORRELATION)/$(1)_$(2).log; exit 1; }
.PHONY: correlation
correlation: $(EXTRACTION)/done $(RULES_DIR)/rcx_slow.rules $(RULES_DIR)/rcx_fast.rules
	rm -rf $(CORRELATION) && mkdir -p $(CORRELATION)
	$(foreach corner,slow fast,\
	  $(call correlation_run,global_route,$(corner),5_1_grt,global_routing,) && \
	  $(call correlation_run,detailed_route,$(corner),$(FINAL_LAYOUT),extraction,) && \
	  $(call correlation_run,signoff,$(corner),$(FINAL_LAYOUT),spef,$(call view_spef,$(corner))) &&) true
	$(PYTHON) flow/common/correlation_table.py $(CORRELATION) > $(CORRELATION)/table.txt
	@cat $(CORRELATION)/table.txt

# SIGN-OFF BEFORE ROUTING
EARLY_INPUT ?= $(RESULTS)/3_place.def
EARLY_OUT ?= $(BUILD)/early
early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(EARLY_OUT)

clean-level:
	rm -rf $(BUILD)

FORCE:

# CHECKS
# The landing checks, and the project's checks of the finished layouts. The
# checks start make for each level again, so the settings that this make
# exports for its own level are taken out of their environment.
-include signoff/checks.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# RELEASE 1.1
include flow/rtu_region/tower_mask.mk

# RELEASE 1.2
include flow/rtu_region/timing_eco.mk

# RELEASE 1.3
include flow/rtu_region/lock_phase.mk

# RELEASE 2.0 AND 2.1
include flow/grade_160.mk

# RELEASE 3.0
include flow/low_power.mk

# EDGE WINDOWS OF THE HAND-OFFS
include flow/edge_windows.mk

.PHONY: check
check:
	env $(foreach v,$(CONFIG_VARS),-u $(v)) bash tests/check.sh

# SIGN-OFF
# Every level from its RTL to GDS, the region's hold ECO, the tower mask ECO
# of release 1.1, the timing ECO of release 1.2, the lock phase ECO of
# release 1.3, both levels of the 160 MHz grade and both levels of release
# 3.0 included, then the hand-off of each release, the sign-off command on
# each of the ten configurations, each tile before its region because the
# region reads its run, and the project's own checks of each release. The hand-offs are
# written before the sign-off record changes runs/, so that each manifest
# names the clean commit that was checked out. The sign-off figures are
# recorded in runs/signoff.csv, and make release then holds every
# configuration to the release bars against that record.
SIGNOFF_FLAGS ?= --record
SIGNOFF_CONFIGS := signoff/rtu_tile.toml signoff/rtu_region.toml signoff/rtu_region_tower_mask.toml \
  signoff/rtu_region_timing_eco.toml signoff/rtu_tile_lock_phase.toml signoff/rtu_region_lock_phase.toml \
  signoff/rtu_tile_160.toml signoff/rtu_region_160.toml signoff/rtu_tile_lp.toml signoff/rtu_region_lp.toml
HANDOFF_MANIFESTS := build/handoff/MANIFEST build/handoff_tower_mask/MANIFEST build/handoff_timing_eco/MANIFEST \
  build/handoff_lock_phase/MANIFEST build/handoff_160/MANIFEST build/handoff_lp/MANIFEST
.PHONY: signoff release readme-picture handoff-commit
signoff: all
	$(MAKE) --no-print-directory tower-mask
	$(MAKE) --no-print-directory timing-eco
	$(MAKE) --no-print-directory lock-phase
	$(MAKE) --no-print-directory grade
	$(MAKE) --no-print-directory low-power
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory tower-mask-handoff
	$(MAKE) --no-print-directory timing-eco-handoff
	$(MAKE) --no-print-directory lock-phase-handoff
	$(MAKE) --no-print-directory grade-handoff
	$(MAKE) --no-print-directory low-power-handoff
	$(MAKE) --no-print-directory handoff-commit
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-tiles
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-regions
	$(PYTHON) flow/common/record_check.py runs/signoff.csv \
	  $(foreach config,$(SIGNOFF_CONFIGS),$(basename $(notdir $(config)))=build/signoff/$(basename $(notdir $(config)))/report.json)
	$(MAKE) --no-print-directory LEVEL=rtu_region check-floorplan
	$(MAKE) --no-print-directory LEVEL=rtu_tile scan-check
	$(MAKE) --no-print-directory LEVEL=rtu_region scan-check
	$(MAKE) --no-print-directory -f signoff/checks.mk check-signoff-scripts
	$(MAKE) --no-print-directory LEVEL=rtu_region tower-mask-floorplan
	$(MAKE) --no-print-directory LEVEL=rtu_region tower-mask-scan-check
	$(MAKE) --no-print-directory tower-mask-equivalence
	$(MAKE) --no-print-directory tower-mask-checks
	$(MAKE) --no-print-directory LEVEL=rtu_region timing-eco-floorplan
	$(MAKE) --no-print-directory LEVEL=rtu_region timing-eco-scan-check
	$(MAKE) --no-print-directory timing-eco-equivalence
	$(MAKE) --no-print-directory timing-eco-checks
	$(MAKE) --no-print-directory LEVEL=rtu_region lock-phase-frozen-check
	$(MAKE) --no-print-directory LEVEL=rtu_region lock-phase-floorplan
	$(MAKE) --no-print-directory LEVEL=rtu_region lock-phase-scan-check
	$(MAKE) --no-print-directory lock-phase-equivalence
	$(MAKE) --no-print-directory lock-phase-checks
	$(MAKE) --no-print-directory lock-phase-lef
	$(MAKE) --no-print-directory grade-floorplan
	$(MAKE) --no-print-directory grade-equivalence
	$(MAKE) --no-print-directory grade-checks
	$(MAKE) --no-print-directory grade-lef
	$(MAKE) --no-print-directory low-power-floorplan
	$(MAKE) --no-print-directory low-power-equivalence
	$(MAKE) --no-print-directory low-power-checks
	$(MAKE) --no-print-directory low-power-lef
	$(MAKE) --no-print-directory low-power-diff
	$(MAKE) --no-print-directory low-power-power
	tests/run_two_copies_lock.sh
	tests/run_ring_recovery.sh
	@$(call verdicts,$(SIGNOFF_LOGS))

# Sign-off runs go side by side, SIGNOFF_JOBS at a time with SIGNOFF_CORES
# each, the tiles first because each region reads its tile's run. Each run
# rewrites its rows of the record, so the record is compared with every
# run's report afterwards. The project checks run whatever the verdicts,
# which are listed at the end.
SIGNOFF_JOBS ?= 3
SIGNOFF_CORES ?= 5
SIGNOFF_LOGS := $(ROOT)/build/signoff_logs
signoff_tiles := $(filter signoff/rtu_tile%,$(SIGNOFF_CONFIGS))
signoff_regions := $(filter-out $(signoff_tiles),$(SIGNOFF_CONFIGS))
verdicts = status=0; for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  verdict=$$(tail -1 $(1)/$$name.log); \
	  echo "$$name: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; exit $$status
.PHONY: signoff-tiles signoff-regions
signoff-tiles: $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .log,$(basename $(notdir $(signoff_tiles)))))
signoff-regions: $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .log,$(basename $(notdir $(signoff_regions)))))

$(SIGNOFF_LOGS)/%.log:
	-signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) > $@ 2>&1

# Each hand-off must name one commit with nothing changed in the checkout.
handoff-commit:
	$(PYTHON) flow/common/handoff_manifest.py --root $(ROOT) --check $(HANDOFF_MANIFESTS)

# Every configuration is held to the release bars, the tiles first because
# each region reads its tile's run, and RELEASE_JOBS runs side by side with
# RELEASE_CORES each. The verdicts are listed at the end, so that an open
# configuration does not hide the others.
RELEASE_JOBS ?= 4
RELEASE_CORES ?= 3
RELEASE_LOGS := $(ROOT)/build/release
release_tiles := $(filter signoff/rtu_tile%,$(SIGNOFF_CONFIGS))
release_regions := $(filter-out $(release_tiles),$(SIGNOFF_CONFIGS))
.PHONY: release release-tiles release-regions
release:
	rm -rf $(RELEASE_LOGS) && mkdir -p $(RELEASE_LOGS)
	$(MAKE) --no-print-directory -j $(RELEASE_JOBS) release-tiles
	$(MAKE) --no-print-directory -j $(RELEASE_JOBS) release-regions
	@$(call verdicts,$(RELEASE_LOGS))

release-tiles: $(addprefix $(RELEASE_LOGS)/,$(addsuffix .log,$(basename $(notdir $(release_tiles)))))
release-regions: $(addprefix $(RELEASE_LOGS)/,$(addsuffix .log,$(basename $(notdir $(release_regions)))))

$(RELEASE_LOGS)/%.log:
	-signoff run signoff/$*.toml --release -j $(RELEASE_CORES) > $@ 2>&1

# DRC WITH THE KIT'S EXTRA RULES
# The region's sign-off DRC leaves the kit's extra rules out at its size.
# This runs the kit's whole deck on the hand-off GDS, outside CI, where the
# extra rules take close to three hours on one core. The deck exits nonzero
# on any marker, so its merged report is what decides.
# drc-extra-timing-eco does the same on release 1.2's hand-off GDS, and
# drc-extra-run on any GDS given as DRC_GDS, into DRC_EXTRA.
PDK_ROOT ?= /opt/pdk
DRC_EXTRA ?= $(ROOT)/build/drc_extra
DRC_GDS ?= $(ROOT)/build/handoff/rtu_region.gds
.PHONY: drc-extra drc-extra-timing-eco drc-extra-run
drc-extra: handoff
	$(MAKE) drc-extra-run DRC_GDS=$(ROOT)/build/handoff/rtu_region.gds DRC_EXTRA=$(ROOT)/build/drc_extra

drc-extra-timing-eco: timing-eco-handoff
	$(MAKE) drc-extra-run DRC_GDS=$(ROOT)/build/handoff_timing_eco/rtu_region.gds \
	  DRC_EXTRA=$(ROOT)/build/drc_extra_timing_eco

drc-extra-run:
	test -s $(DRC_GDS)
	rm -rf $(DRC_EXTRA) && mkdir -p $(DRC_EXTRA)
	sha256sum $(DRC_GDS) > $(DRC_EXTRA)/gds.sha256
	-$(PYTHON) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(DRC_GDS) \
	  --topcell=rtu_region --run_dir=$(DRC_EXTRA)/run --mp=4 > $(DRC_EXTRA)/drc.log 2>&1
	grep -q "Total DRC Run time" $(DRC_EXTRA)/drc.log || { tail $(DRC_EXTRA)/drc.log; exit 1; }
	$(PYTHON) flow/common/drc_summary.py $(DRC_EXTRA)/run/rtu_region_rtu_region_full.lyrdb > $(DRC_EXTRA)/summary.txt; \
	  status=$$?; cat $(DRC_EXTRA)/summary.txt; exit $$status

# STRICTER ANTENNA CHECK
# The kit's antenna deck takes a net as protected when any diffusion joins
# it, even one that only a higher metal reaches, so a gate on a long
# lower-metal wire whose driver joins above passes. antenna-strict-run
# writes a copy of the deck in which a layer counts while no diffusion is
# joined up to it (flow/common/antenna_strict.py) and runs it on STRICT_GDS
# into STRICT_OUT; any marker fails. antenna-strict runs it on the hand-off
# GDS of every release that has one, three at a time, outside CI (about 35
# minutes each on four threads). antenna-strict-case shows on a small layout that the
# kit's deck passes such a gate and the copy does not, and that the copy
# passes the same layout with a short wire.
STRICT_OUT ?= $(ROOT)/build/antenna_strict/run
STRICT_GDS ?= $(ROOT)/build/handoff_lp/rtu_region.gds
STRICT_TOP ?= rtu_region
STRICT_THREADS ?= 4
STRICT_HANDOFFS := handoff handoff_tower_mask handoff_timing_eco handoff_lock_phase handoff_160 handoff_lp
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
.PHONY: antenna-strict antenna-strict-run antenna-strict-case
antenna-strict:
	-$(MAKE) --no-print-directory -k -j 3 $(addprefix $(ROOT)/build/antenna_strict/,$(addsuffix /summary.txt,$(STRICT_HANDOFFS)))
	@for release in $(STRICT_HANDOFFS); do \
	  echo "== $$release"; cat build/antenna_strict/$$release/summary.txt 2>/dev/null || echo "no summary"; \
	done
	@for release in $(STRICT_HANDOFFS); do \
	  grep -q "^drc: 0 markers" build/antenna_strict/$$release/summary.txt 2>/dev/null \
	    || { echo "ANTENNA STRICT FAIL $$release"; exit 1; }; \
	done; echo "ANTENNA STRICT PASS $(words $(STRICT_HANDOFFS)) releases"

# A release's run is made again only when its GDS, the deck or the script
# that derives the copy changes.
$(ROOT)/build/antenna_strict/%.inputs: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(ROOT)/build/$*/rtu_region.gds --file $(KIT_ANTENNA_DECK) \
	  --file flow/common/antenna_strict.py --file flow/common/drc_summary.py --set 'THREADS=$(STRICT_THREADS)'

$(ROOT)/build/antenna_strict/%/summary.txt: $(ROOT)/build/antenna_strict/%.inputs
	$(MAKE) --no-print-directory antenna-strict-run STRICT_GDS=$(ROOT)/build/$*/rtu_region.gds \
	  STRICT_OUT=$(ROOT)/build/antenna_strict/$*

antenna-strict-run:
	test -s $(STRICT_GDS)
	rm -rf $(STRICT_OUT) && mkdir -p $(STRICT_OUT)
	sha256sum $(STRICT_GDS) > $(STRICT_OUT)/gds.sha256
	$(PYTHON) flow/common/antenna_strict.py $(KIT_ANTENNA_DECK) $(STRICT_OUT)/strict.drc
	klayout -b -r $(STRICT_OUT)/strict.drc -rd input=$(STRICT_GDS) -rd topcell=$(STRICT_TOP) \
	  -rd report=$(STRICT_OUT)/antenna.lyrdb -rd threads=$(STRICT_THREADS) > $(STRICT_OUT)/antenna.log 2>&1 \
	  || { tail $(STRICT_OUT)/antenna.log; exit 1; }
	$(PYTHON) flow/common/drc_summary.py $(STRICT_OUT)/antenna.lyrdb > $(STRICT_OUT)/summary.txt; \
	  status=$$?; cat $(STRICT_OUT)/summary.txt; exit $$status

STRICT_CASE := $(ROOT)/build/antenna_strict/case
antenna-strict-case:
	rm -rf $(STRICT_CASE) && mkdir -p $(STRICT_CASE)
	$(PYTHON) flow/common/antenna_case.py $(STRICT_CASE)/long.gds 60
	$(PYTHON) flow/common/antenna_case.py $(STRICT_CASE)/short.gds 5
	klayout -b -r $(KIT_ANTENNA_DECK) -rd input=$(STRICT_CASE)/long.gds -rd topcell=antenna_case \
	  -rd report=$(STRICT_CASE)/kit_long.lyrdb -rd threads=1 > $(STRICT_CASE)/kit_long.log 2>&1
	$(PYTHON) flow/common/drc_summary.py $(STRICT_CASE)/kit_long.lyrdb > $(STRICT_CASE)/kit_long.txt; \
	  status=$$?; cat $(STRICT_CASE)/kit_long.txt; test $$status = 0 \
	  || { echo "the kit's deck now finds the long wire: the case no longer shows the gap"; exit 1; }
	-$(MAKE) --no-print-directory antenna-strict-run STRICT_GDS=$(STRICT_CASE)/long.gds STRICT_TOP=antenna_case \
	  STRICT_OUT=$(STRICT_CASE)/strict_long STRICT_THREADS=1
	grep -q "Ant.b_Metal2" $(STRICT_CASE)/strict_long/summary.txt \
	  || { echo "the stricter deck passes the long wire"; exit 1; }
	$(MAKE) --no-print-directory antenna-strict-run STRICT_GDS=$(STRICT_CASE)/short.gds STRICT_TOP=antenna_case \
	  STRICT_OUT=$(STRICT_CASE)/strict_short STRICT_THREADS=1
	@echo "ANTENNA CASE PASS: the kit's deck passes the long wire, the stricter copy fails it and passes the short one"

# The integration notes' pin table, from the hand-off abstract
.PHONY: pin-table
pin-table: handoff
	$(PYTHON) flow/common/pin_table.py build/handoff/rtu_region.lef --source "the region's final layout" \
	  > doc/region_pins.inc

# The README's picture of the region's final layout
readme-picture:
	$(PYTHON) flow/common/gds_picture.py build/rtu_region/orfs/results/$(PLATFORM)/rtu_region/base/7_eco.gds \
	  doc/images/rtu_region.png --width 240 --height 720
