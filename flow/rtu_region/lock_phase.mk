# RELEASE 1.3: LOCK PHASE
# The ECO's RTL, model and bench are release 1.1's with the patches of
# eco/lock_phase, eco/coef_reset and eco/core_ready applied after those of
# eco/tower_mask, in a copy of the tree under its own build folder. The
# 160 MHz grade of release 2.1 and release 3.0 read the same copy.
LOCK_PHASE := $(ROOT)/build/rtu_region_lock_phase
LOCK_PHASE_SRC := $(LOCK_PHASE)/src
LOCK_PHASE_RTL := flow/rtu_region/lock_phase_rtl_files.txt
LOCK_PHASE_PATCHES := $(TOWER_MASK_PATCHES) \
  $(wildcard $(addprefix eco/lock_phase/,rtl.patch model.patch bench.patch)) \
  $(wildcard $(addprefix eco/coef_reset/,rtl.patch model.patch bench.patch)) \
  $(wildcard $(addprefix eco/core_ready/,rtl.patch model.patch bench.patch))

.PHONY: lock-phase-source
lock-phase-source: $(LOCK_PHASE_SRC)/done

$(LOCK_PHASE)/source.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(foreach file,$(LOCK_PHASE_PATCHES) $(tower_mask_tree_files),--file $(file))

$(LOCK_PHASE_SRC)/done: $(LOCK_PHASE)/source.stamp
	rm -rf $(LOCK_PHASE_SRC) && mkdir -p $(LOCK_PHASE_SRC)
	cp -r $(TOWER_MASK_TREES) $(LOCK_PHASE_SRC)/
	$(foreach patch,$(LOCK_PHASE_PATCHES),patch -d $(LOCK_PHASE_SRC) -p1 -s --no-backup-if-mismatch < $(patch) &&) true
	touch $@

# LAYOUT
# The ECO runs on release 1.2's final database by the method of release
# 1.1, and is built for the region whatever LEVEL is.
LOCK_PHASE_EXTRACTION := $(LOCK_PHASE)/extraction
LOCK_PHASE_HANDOFF := $(ROOT)/build/handoff_lock_phase
LOCK_PHASE_SIGNOFF := signoff/rtu_region_lock_phase.toml

.PHONY: lock-phase
lock-phase: $(LOCK_PHASE_SRC)/done
	$(MAKE) --no-print-directory -C $(ROOT) timing-eco
	$(tower_mask_level) lock-phase-layout

ifeq ($(LEVEL)/$(BUILD_NAME)/$(TOWER_MASK_VIEWS),rtu_region/rtu_region/)

LOCK_PHASE_START := $(TIMING_ECO)/eco/timing_eco
LOCK_PHASE_ECO := $(LOCK_PHASE)/eco
LOCK_PHASE_NETLIST := $(LOCK_PHASE)/synth/netlist.v
LOCK_PHASE_LOGS := $(LOCK_PHASE_ECO)/logs

# Synthesis of the patched RTL, with the release's script and settings
$(LOCK_PHASE_NETLIST): $(LOCK_PHASE_SRC)/done FORCE
	$(MAKE) --no-print-directory LEVEL=rtu_region BUILD_NAME=rtu_region_lock_phase RTL_LIST=$(LOCK_PHASE_RTL) synth

# PATCH
# Release 1.1's patch named its new registers tower_mask_N, so the patch
# reads them under their RTL names from release 1.1's synthesis and writes
# them back under their own. The new cells are not fenced in the north
# band, unlike release 1.1's. The gate ahead of the crossing count's low
# bit joins a term of the pins with released nets in the middle channel,
# on their way to the counter in the ring band, and the fence held it in
# the north band, so that its path ran the channel twice (-0.76 ns).
LOCK_PHASE_PATCH_OPTIONS = --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --macro-lef $(PLATFORM_DIR)/lef/$(SRAM).lef --macro-lef $(TILE_LEF) --hold scan_en \
  --ignore-port 'scan_out*' --clock clk --prefix lock_phase \
  --scan-cell sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 --scan-cell sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  $(foreach band,$(TOWER_MASK_BANDS),--band $(band))

$(LOCK_PHASE_ECO)/patch.stamp: $(LOCK_PHASE_NETLIST) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(LOCK_PHASE_NETLIST) --file $(LOCK_PHASE_START).v --file $(LOCK_PHASE_START).def \
	  --file $(TOWER_MASK_NETLIST) --file flow/common/eco_patch.py --file flow/rtu_region/lock_phase_patch.py \
	  --set 'OPTIONS=$(LOCK_PHASE_PATCH_OPTIONS)'

lock_phase_patch = PYTHONHASHSEED=0 $(PYTHON) flow/rtu_region/lock_phase_patch.py \
  --earlier $(TOWER_MASK_NETLIST) --earlier-prefix tower_mask -- \
  --released $(LOCK_PHASE_START).v --released-def $(LOCK_PHASE_START).def --patched $(LOCK_PHASE_NETLIST) \
  $(LOCK_PHASE_PATCH_OPTIONS)

# The patch is made three times: the new cells of a first layout, placed
# but not repaired or routed, give their spots to a second, and the second
# layout's to the last. The first layout's new registers sit between their
# logic and the places that the patch first guessed for their clock leaves
# and chain joins, and move to their logic in the second, so the leaves and
# joins are planned once more from there.
$(LOCK_PHASE_ECO)/first.txt: $(LOCK_PHASE_ECO)/patch.stamp
	$(lock_phase_patch) --patch $@.tmp --report $(LOCK_PHASE_ECO)/first.rpt
	mv $@.tmp $@

$(LOCK_PHASE_ECO)/first_placed.def: $(LOCK_PHASE_ECO)/first.txt $(LOCK_PHASE_ECO)/routed.stamp
	mkdir -p $(LOCK_PHASE_LOGS)
	ECO_STOP=placed DB_IN=$(LOCK_PHASE_START).odb ECO_PATCH=$< ECO_OUT=$(LOCK_PHASE_ECO)/first $(lock_phase_session) \
	  > $(LOCK_PHASE_LOGS)/first.log 2>&1 || { tail $(LOCK_PHASE_LOGS)/first.log; exit 1; }

$(LOCK_PHASE_ECO)/second.txt: $(LOCK_PHASE_ECO)/first_placed.def
	$(lock_phase_patch) --placed-def $< --patch $@.tmp --report $(LOCK_PHASE_ECO)/second.rpt
	mv $@.tmp $@

$(LOCK_PHASE_ECO)/second_placed.def: $(LOCK_PHASE_ECO)/second.txt $(LOCK_PHASE_ECO)/routed.stamp
	ECO_STOP=placed DB_IN=$(LOCK_PHASE_START).odb ECO_PATCH=$< ECO_OUT=$(LOCK_PHASE_ECO)/second $(lock_phase_session) \
	  > $(LOCK_PHASE_LOGS)/second.log 2>&1 || { tail $(LOCK_PHASE_LOGS)/second.log; exit 1; }

$(LOCK_PHASE_ECO)/patch.txt: $(LOCK_PHASE_ECO)/second_placed.def
	$(lock_phase_patch) --placed-def $< --patch $@.tmp --report $(LOCK_PHASE_ECO)/patch.rpt \
	  --frozen $(LOCK_PHASE_ECO)/frozen.toml --frozen-source "make lock-phase-frozen"
	mv $@.tmp $@

# The removed cells stand as exceptions in the sign-off configuration,
# which must list exactly those of the patch.
LOCK_PHASE_FROZEN := signoff/rtu_region_lock_phase.frozen.toml
.PHONY: lock-phase-frozen lock-phase-frozen-check
lock-phase-frozen: $(LOCK_PHASE_ECO)/patch.txt
	cp $(LOCK_PHASE_ECO)/frozen.toml $(LOCK_PHASE_FROZEN)

lock-phase-frozen-check: $(LOCK_PHASE_ECO)/patch.txt
	diff $(LOCK_PHASE_FROZEN) $(LOCK_PHASE_ECO)/frozen.toml \
	  || { echo "$(LOCK_PHASE_FROZEN) differs from the patch's removed cells: make lock-phase-frozen"; exit 1; }

# PLACE, REPAIR AND ROUTE
# Release 1.1's stage serves unchanged: new cells placed around the locked
# released ones, their nets repaired, the touched nets routed again,
# antennas, fill.
LOCK_PHASE_SETUP_MARGIN := 0.1
LOCK_PHASE_DENSITY := 0.75

# The last layout keeps the second layout's spots, which are legal. Placed
# again, its new cells landed up to 1.9 mm from them: three registers
# 0.7 mm from the clock leaf planned beside them, and the tie of the held
# answer's reset pins.
LOCK_PHASE_KEEP_SPOTS := 1
LOCK_PHASE_VARS := LOCK_PHASE_SETUP_MARGIN LOCK_PHASE_DENSITY LOCK_PHASE_KEEP_SPOTS FILL_CELLS MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER

lock_phase_session = ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SLOW_LIBS="$(lib_slow)" ECO_FAST_LIBS="$(lib_fast)" \
  ECO_SETUP_MARGIN=$(LOCK_PHASE_SETUP_MARGIN) ECO_DENSITY=$(LOCK_PHASE_DENSITY) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_BATCH) $(ROOT)/flow/rtu_region/tower_mask_eco.tcl

$(LOCK_PHASE_ECO)/routed.stamp: $(LOCK_PHASE_ECO)/patch.stamp FORCE
	@$(STAMP) $@ --file $< --file $(LOCK_PHASE_START).def --file flow/rtu_region/tower_mask_eco.tcl --file $(FLOW_SDC) \
	  $(call settings,$(LOCK_PHASE_VARS))

$(LOCK_PHASE_ECO)/routed.odb: $(LOCK_PHASE_ECO)/patch.txt $(LOCK_PHASE_ECO)/routed.stamp
	mkdir -p $(LOCK_PHASE_LOGS)
	ECO_KEEP_SPOTS=$(LOCK_PHASE_KEEP_SPOTS) DB_IN=$(LOCK_PHASE_START).odb ECO_PATCH=$< ECO_OUT=$(LOCK_PHASE_ECO)/routed \
	  $(lock_phase_session) > $(LOCK_PHASE_LOGS)/routed.log 2>&1 || { tail $(LOCK_PHASE_LOGS)/routed.log; exit 1; }
	@grep -E "FLW-030|^worst slack|^tns" $(LOCK_PHASE_LOGS)/routed.log

$(LOCK_PHASE_ECO)/routed.def $(LOCK_PHASE_ECO)/routed.v $(LOCK_PHASE_ECO)/routed.added: $(LOCK_PHASE_ECO)/routed.odb ;

# SETUP
# Misses on sign-off's own slow-corner parasitics of the routed ECO are
# mended on the ECO's own cells: each one that drives a missing path takes
# the next size of its function, and a released driver that is weak for its
# load gets a buffer. The stage also gives each pin of a tie its own.
# Nothing is sized where sign-off finds no path under the ECO's goal, which
# is the repair's margin.
LOCK_PHASE_SETUP_SIGNOFF := $(LOCK_PHASE)/setup_signoff
LOCK_PHASE_SETUP_SPEF := $(LOCK_PHASE_SETUP_SIGNOFF)/parasitics/slow_1p08V_125C.spef

$(LOCK_PHASE_SETUP_SPEF): $(LOCK_PHASE_ECO)/routed.odb
	signoff run $(LOCK_PHASE_SIGNOFF) -j $(NUM_CORES) -D layout=routed --only slack --out $(LOCK_PHASE_SETUP_SIGNOFF) \
	  > $(LOCK_PHASE)/setup_signoff.log 2>&1 || true
	tail -2 $(LOCK_PHASE)/setup_signoff.log
	test -s $@

$(LOCK_PHASE_ECO)/setup.odb: $(LOCK_PHASE_SETUP_SPEF) flow/rtu_region/lock_phase_setup.tcl
	slack=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["setup_slack_ns"])' \
	  $(LOCK_PHASE_SETUP_SIGNOFF)/report.json) || exit 1; \
	ECO_SIGNOFF_SLACK=$$slack ECO_SETUP_MARGIN=$(LOCK_PHASE_SETUP_MARGIN) DB_IN=$(LOCK_PHASE_ECO)/routed.odb ECO_ADDED=$(LOCK_PHASE_ECO)/routed.added ECO_LIBS="$(lib_slow)" \
	  ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SPEF=$< ECO_OUT=$(LOCK_PHASE_ECO)/setup PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_BATCH) $(ROOT)/flow/rtu_region/lock_phase_setup.tcl > $(LOCK_PHASE_LOGS)/setup.log 2>&1 \
	  || { tail $(LOCK_PHASE_LOGS)/setup.log; exit 1; }
	@grep -E "FLW-031|^sized|^buffered|^tie|^worst slack|^tns" $(LOCK_PHASE_LOGS)/setup.log

$(LOCK_PHASE_ECO)/setup.def: $(LOCK_PHASE_ECO)/setup.odb ;

# HOLD
# Hold is repaired on sign-off's own fast-corner parasitics of the layout
# after the setup stage. The margin lies above the ECO's hold goal of
# 0.05 ns and below release 1.2's worst hold slack, so that only paths of
# the ECO get delay cells.
LOCK_PHASE_HOLD_SIGNOFF := $(LOCK_PHASE)/hold_signoff
LOCK_PHASE_HOLD_SPEF := $(LOCK_PHASE_HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
LOCK_PHASE_HOLD_MARGIN := 0.06

$(LOCK_PHASE_HOLD_SPEF): $(LOCK_PHASE_ECO)/setup.odb
	signoff run $(LOCK_PHASE_SIGNOFF) -j $(NUM_CORES) -D layout=setup --only slack --out $(LOCK_PHASE_HOLD_SIGNOFF) \
	  > $(LOCK_PHASE)/hold_signoff.log 2>&1 || true
	tail -2 $(LOCK_PHASE)/hold_signoff.log
	test -s $@

$(LOCK_PHASE_ECO)/lock_phase.odb: $(LOCK_PHASE_HOLD_SPEF) flow/rtu_region/eco_hold.tcl
	DB_IN=$(LOCK_PHASE_ECO)/setup.odb ECO_LIBS="$(lib_fast)" ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SPEF=$< \
	  ECO_HOLD_MARGIN=$(LOCK_PHASE_HOLD_MARGIN) ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_OUT=$(LOCK_PHASE_ECO)/lock_phase \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_BATCH) $(ROOT)/flow/rtu_region/eco_hold.tcl > $(LOCK_PHASE_LOGS)/hold.log 2>&1 \
	  || { tail $(LOCK_PHASE_LOGS)/hold.log; exit 1; }
	@grep -E "^hold endpoints|^worst slack" $(LOCK_PHASE_LOGS)/hold.log

$(LOCK_PHASE_ECO)/lock_phase.def $(LOCK_PHASE_ECO)/lock_phase.v: $(LOCK_PHASE_ECO)/lock_phase.odb ;

# GDS
$(LOCK_PHASE_ECO)/lock_phase.gds: $(LOCK_PHASE_ECO)/lock_phase.odb $(TILE_GDS) $(TOWER_MASK_ECO)/klayout.lyt
	KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(LOCK_PHASE_ECO)/lock_phase.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(@:.gds=.tmp.gds) -rd tech_file=$(TOWER_MASK_ECO)/klayout.lyt -rd layer_map="$(GDS_LAYER_MAP)" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOCK_PHASE_LOGS)/merge.log 2>&1 \
	  || { tail $(LOCK_PHASE_LOGS)/merge.log; exit 1; }
	mv $(@:.gds=.tmp.gds) $@

# SIGN-OFF EXTRACTION
$(LOCK_PHASE)/extraction.stamp: $(LOCK_PHASE_ECO)/lock_phase.gds FORCE
	@$(STAMP) $@ --file $(LOCK_PHASE_ECO)/lock_phase.def

$(LOCK_PHASE_EXTRACTION)/done: $(LOCK_PHASE)/extraction.stamp
	rm -f $@
	signoff run $(LOCK_PHASE_SIGNOFF) -j $(NUM_CORES) --only parasitics --out $(LOCK_PHASE_EXTRACTION) > $(LOCK_PHASE)/extraction.log 2>&1; \
	  tail -1 $(LOCK_PHASE)/extraction.log
	tail -1 $(LOCK_PHASE)/extraction.log | grep -q "SIGNOFF PARTIAL"
	for file in $(patsubst $(EXTRACTION)/%,$(LOCK_PHASE_EXTRACTION)/%,$(EXTRACTION_FILES)); do \
	  test -s $$file || { echo "extraction: no $$file"; exit 1; }; done
	touch $@

# FLOORPLAN, CHAINS AND SCAN SHIFT
# The floorplan targets and the chains, traced through the tiles, of the
# final layout, and random data shifted through all nine chains of its
# netlist.
.PHONY: lock-phase-floorplan lock-phase-scan-check lock-phase-layout
lock-phase-floorplan: $(LOCK_PHASE_ECO)/lock_phase.gds $(TILE_PLACED) $(TILE_FLOORPLAN) $(TILE_FINAL)
	$(PYTHON) flow/check_floorplan.py $(FLOORPLAN_CHECK_OPTIONS) $(TILE_PLACED) $(LOCK_PHASE_ECO)/lock_phase.def

lock-phase-scan-check: $(LOCK_PHASE_ECO)/lock_phase.gds
	$(MAKE) --no-print-directory LEVEL=rtu_region scan-check SCAN_NETLIST=$(LOCK_PHASE_ECO)/lock_phase.v \
	  SCAN_DIR=$(LOCK_PHASE)/scan_shift

lock-phase-layout: $(LOCK_PHASE_ECO)/lock_phase.gds

endif

# These targets belong to the region's own make, which a make of another
# level starts.
ifneq ($(LEVEL),rtu_region)
.PHONY: lock-phase-floorplan lock-phase-scan-check lock-phase-frozen lock-phase-frozen-check
lock-phase-floorplan lock-phase-scan-check lock-phase-frozen lock-phase-frozen-check:
	$(tower_mask_level) $@
endif

# CHECKS OF RELEASE 1.3
# The sign-off extraction of the ECO's layout, its hand-off views, and the
# project's checks of the release on them.
.PHONY: lock-phase-extract lock-phase-handoff lock-phase-lef lock-phase-checks
lock-phase-extract: lock-phase
	$(tower_mask_level) $(LOCK_PHASE_EXTRACTION)/done

lock-phase-handoff: lock-phase-extract
	$(MAKE) --no-print-directory -C $(ROOT) LEVEL=rtu_tile signoff-views extract
	$(tower_mask_level) handoff-files TOWER_MASK_VIEWS=1 HANDOFF=$(LOCK_PHASE_HANDOFF) RESULTS=$(LOCK_PHASE)/eco \
	  FINAL_LAYOUT=lock_phase EXTRACTION=$(LOCK_PHASE_EXTRACTION)
	$(MAKE) --no-print-directory -C $(ROOT) lock-phase-lef

# The abstract of release 1.3 must equal release 1.2's byte for byte.
lock-phase-lef:
	$(MAKE) --no-print-directory -C $(ROOT) timing-eco-handoff
	cmp $(TIMING_ECO_HANDOFF)/rtu_region.lef $(LOCK_PHASE_HANDOFF)/rtu_region.lef
	@echo "release 1.3 abstract equals release 1.2's"

lock-phase-checks: lock-phase-handoff
	$(MAKE) --no-print-directory -f signoff/checks.mk check-signoff-scripts CHECK_DIR=$(ROOT)/build/checks_lock_phase \
	  CHECK_REGION_EXTRACTION=$(LOCK_PHASE_EXTRACTION) CHECK_REGION_EXTRACT=lock-phase-extract \
	  CHECK_HANDOFF=$(LOCK_PHASE_HANDOFF) CHECK_HANDOFF_GOAL=lock-phase-handoff \
	  CHECK_REGION_RESULTS=$(LOCK_PHASE)/eco CHECK_REGION_FINAL=lock_phase \
	  CHECK_DESIGN=$(ROOT)/designs/rtu_region_lock_phase.json

# EQUIVALENCE
# The ECO's final netlist and the synthesized netlist, each against the
# patched RTL, with the patched RTL's synthesis as the checker's guide.
.PHONY: lock-phase-equivalence
lock-phase-equivalence: lock-phase
	$(tower_mask_level) BUILD_NAME=rtu_region_lock_phase RTL_LIST=$(LOCK_PHASE_RTL) \
	  EQ_NETLIST=$(LOCK_PHASE)/eco/lock_phase.v equivalence
	$(tower_mask_level) BUILD_NAME=rtu_region_lock_phase RTL_LIST=$(LOCK_PHASE_RTL) \
	  EQ_DIR=$(realpath $(LOCK_PHASE))/equivalence_synth equivalence

# PICTURE
# The README's picture of the ECO: the cells of the final layout that
# release 1.2's has not, fill and diodes aside, over its macros and outline.
.PHONY: lock-phase-picture
lock-phase-picture: lock-phase
	$(tower_mask_level) lock-phase-picture-file

lock_phase_cells = awk '$$1 == "COMPONENTS" { on = 1; next } $$1 == "END" { on = 0 } \
  on && $$1 == "-" && $$3 !~ /^sg13g2_(fill|decap|antenna)/ { print $$2 }' $(1) | sort > $(2)

ifeq ($(LEVEL),rtu_region)
.PHONY: lock-phase-picture-file
lock-phase-picture-file:
	$(call lock_phase_cells,$(TIMING_ECO)/eco/timing_eco.def,$(LOCK_PHASE)/eco/released.txt)
	$(call lock_phase_cells,$(LOCK_PHASE)/eco/lock_phase.def,$(LOCK_PHASE)/eco/final.txt)
	comm -13 $(LOCK_PHASE)/eco/released.txt $(LOCK_PHASE)/eco/final.txt > $(LOCK_PHASE)/eco/added.txt
	$(PYTHON) flow/common/eco_picture.py $(LOCK_PHASE)/eco/lock_phase.def $(LOCK_PHASE)/eco/added.txt \
	  doc/images/rtu_region_lock_phase.png $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef))
endif
