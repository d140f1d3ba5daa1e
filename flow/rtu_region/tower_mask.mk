# RELEASE 1.1: TOWER MASK
# The ECO's RTL, model and bench are the release's with the patches of
# eco/tower_mask applied, in a copy of the tree under its own build folder.
# The copy is made again whenever a patch or a patched tree changes.
TOWER_MASK := $(ROOT)/build/rtu_region_tower_mask
TOWER_MASK_SRC := $(TOWER_MASK)/src
TOWER_MASK_EXTRACTION := $(TOWER_MASK)/extraction
TOWER_MASK_HANDOFF := $(ROOT)/build/handoff_tower_mask
TOWER_MASK_RTL := flow/rtu_region/tower_mask_rtl_files.txt
TOWER_MASK_TREES := rtl model tb tests
TOWER_MASK_PATCHES := $(wildcard $(addprefix eco/tower_mask/,rtl.patch model.patch bench.patch))
tower_mask_tree_files := $(shell find $(TOWER_MASK_TREES) -type f | sort)

.PHONY: tower-mask-source
tower-mask-source: $(TOWER_MASK_SRC)/done

$(TOWER_MASK)/source.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(foreach file,$(TOWER_MASK_PATCHES) $(tower_mask_tree_files),--file $(file))

$(TOWER_MASK_SRC)/done: $(TOWER_MASK)/source.stamp
	rm -rf $(TOWER_MASK_SRC) && mkdir -p $(TOWER_MASK_SRC)
	cp -r $(TOWER_MASK_TREES) $(TOWER_MASK_SRC)/
	$(foreach patch,$(TOWER_MASK_PATCHES),patch -d $(TOWER_MASK_SRC) -p1 -s --no-backup-if-mismatch < $(patch) &&) true
	touch $@

# LAYOUT
# The ECO runs on release 1.0's final database, after its hold ECO, and is
# built for the region whatever LEVEL is.
.PHONY: tower-mask
tower-mask: $(TOWER_MASK_SRC)/done
	env $(foreach v,$(CONFIG_VARS),-u $(v)) $(MAKE) --no-print-directory LEVEL=rtu_region tower-mask-layout

# The rules of the layout hold for the region's own make, not for the
# makes that build synthesis or hand-off views of the ECO.
ifeq ($(LEVEL)/$(BUILD_NAME)/$(TOWER_MASK_VIEWS),rtu_region/rtu_region/)

TOWER_MASK_ECO := $(TOWER_MASK)/eco
TOWER_MASK_NETLIST := $(TOWER_MASK)/synth/netlist.v
TOWER_MASK_LOGS := $(TOWER_MASK_ECO)/logs
TOWER_MASK_SIGNOFF := signoff/rtu_region_tower_mask.toml
RELEASED := $(RESULTS)/7_eco

# Synthesis of the patched RTL, with the release's script and settings
$(TOWER_MASK_NETLIST): $(TOWER_MASK_SRC)/done FORCE
	$(MAKE) --no-print-directory LEVEL=rtu_region BUILD_NAME=rtu_region_tower_mask RTL_LIST=$(TOWER_MASK_RTL) synth

# PATCH
# The patched netlist against the released one: new and changed registers,
# the cones that they need, the released cells that drive nothing after the
# change, the new registers' clock leaves and the chains cut again.
TOWER_MASK_TERMS := u_regs.mask_read*
# The read-back select runs from the APB hold register itself.
TOWER_MASK_DIRECT := u_apb.hold_addr[2] u_apb.hold_addr[3]
# Rows of the south, ring and north bands, in um
TOWER_MASK_BANDS := 3.78:435 435:1220 3528:4312
TOWER_MASK_PATCH_OPTIONS = --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --macro-lef $(PLATFORM_DIR)/lef/$(SRAM).lef --macro-lef $(TILE_LEF) --hold scan_en \
  --ignore-port 'scan_out*' $(foreach term,$(TOWER_MASK_TERMS),--term '$(term)') $(foreach net,$(TOWER_MASK_DIRECT),--direct '$(net)') \
  --clock clk --prefix tower_mask \
  --scan-cell sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 --scan-cell sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  $(foreach band,$(TOWER_MASK_BANDS),--band $(band)) --fence-band $(lastword $(TOWER_MASK_BANDS))

$(TOWER_MASK_ECO)/patch.stamp: $(TOWER_MASK_NETLIST) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(TOWER_MASK_NETLIST) --file $(RELEASED).v --file $(RELEASED).def \
	  --file flow/common/eco_patch.py --set 'OPTIONS=$(TOWER_MASK_PATCH_OPTIONS)'

# The patch is made twice: the new cells of a first layout, placed but not
# repaired or routed, give their spots to the second.
tower_mask_patch = PYTHONHASHSEED=0 $(PYTHON) flow/common/eco_patch.py --released $(RELEASED).v --released-def $(RELEASED).def \
  --patched $(TOWER_MASK_NETLIST) $(TOWER_MASK_PATCH_OPTIONS)

$(TOWER_MASK_ECO)/first.txt: $(TOWER_MASK_ECO)/patch.stamp
	$(tower_mask_patch) --patch $@.tmp --report $(TOWER_MASK_ECO)/first.rpt
	mv $@.tmp $@

$(TOWER_MASK_ECO)/first_placed.def: $(TOWER_MASK_ECO)/first.txt $(TOWER_MASK_ECO)/routed.stamp
	mkdir -p $(TOWER_MASK_LOGS)
	ECO_STOP=placed DB_IN=$(RELEASED).odb ECO_PATCH=$< ECO_OUT=$(TOWER_MASK_ECO)/first $(tower_mask_session) \
	  > $(TOWER_MASK_LOGS)/first.log 2>&1 || { tail $(TOWER_MASK_LOGS)/first.log; exit 1; }

$(TOWER_MASK_ECO)/patch.txt: $(TOWER_MASK_ECO)/first_placed.def
	$(tower_mask_patch) --placed-def $< --patch $@.tmp --report $(TOWER_MASK_ECO)/patch.rpt \
	  --frozen $(TOWER_MASK_ECO)/frozen.toml
	mv $@.tmp $@

# The removed cells stand as exceptions in the sign-off configuration,
# which must list exactly those of the patch.
TOWER_MASK_FROZEN := signoff/rtu_region_tower_mask.frozen.toml
.PHONY: tower-mask-frozen tower-mask-frozen-check
tower-mask-frozen: $(TOWER_MASK_ECO)/patch.txt
	cp $(TOWER_MASK_ECO)/frozen.toml $(TOWER_MASK_FROZEN)

tower-mask-frozen-check: $(TOWER_MASK_ECO)/patch.txt
	diff $(TOWER_MASK_FROZEN) $(TOWER_MASK_ECO)/frozen.toml \
	  || { echo "$(TOWER_MASK_FROZEN) differs from the patch's removed cells: make tower-mask-frozen"; exit 1; }

# PLACE, REPAIR AND ROUTE
TOWER_MASK_SETUP_MARGIN := 0.1
TOWER_MASK_DENSITY := 0.75
TOWER_MASK_VARS := TOWER_MASK_SETUP_MARGIN TOWER_MASK_DENSITY FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

tower_mask_session = ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SLOW_LIBS="$(lib_slow)" ECO_FAST_LIBS="$(lib_fast)" \
  ECO_SETUP_MARGIN=$(TOWER_MASK_SETUP_MARGIN) ECO_DENSITY=$(TOWER_MASK_DENSITY) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_BATCH) $(ROOT)/flow/rtu_region/tower_mask_eco.tcl

$(TOWER_MASK_ECO)/routed.stamp: $(TOWER_MASK_ECO)/patch.stamp FORCE
	@$(STAMP) $@ --file $< --file $(RELEASED).def --file flow/rtu_region/tower_mask_eco.tcl --file $(FLOW_SDC) \
	  $(call settings,$(TOWER_MASK_VARS))

$(TOWER_MASK_ECO)/routed.odb: $(TOWER_MASK_ECO)/patch.txt $(TOWER_MASK_ECO)/routed.stamp
	mkdir -p $(TOWER_MASK_LOGS)
	DB_IN=$(RELEASED).odb ECO_PATCH=$< ECO_OUT=$(TOWER_MASK_ECO)/routed $(tower_mask_session) \
	  > $(TOWER_MASK_LOGS)/routed.log 2>&1 || { tail $(TOWER_MASK_LOGS)/routed.log; exit 1; }
	@grep -E "FLW-030|^worst slack|^tns" $(TOWER_MASK_LOGS)/routed.log

$(TOWER_MASK_ECO)/routed.def $(TOWER_MASK_ECO)/routed.v $(TOWER_MASK_ECO)/routed.added: $(TOWER_MASK_ECO)/routed.odb ;

# SETUP
# The last setup misses are repaired on sign-off's own slow-corner
# parasitics of the routed ECO, on the ECO's own cells only.
TOWER_MASK_SETUP_SIGNOFF := $(TOWER_MASK)/setup_signoff
TOWER_MASK_FINAL_MARGIN := 0.3
TOWER_MASK_SETUP_SPEF := $(TOWER_MASK_SETUP_SIGNOFF)/parasitics/slow_1p08V_125C.spef

$(TOWER_MASK_SETUP_SPEF): $(TOWER_MASK_ECO)/routed.odb
	signoff run $(TOWER_MASK_SIGNOFF) -D layout=routed --only slack --out $(TOWER_MASK_SETUP_SIGNOFF) \
	  > $(TOWER_MASK)/setup_signoff.log 2>&1 || true
	tail -2 $(TOWER_MASK)/setup_signoff.log
	test -s $@

$(TOWER_MASK_ECO)/setup.odb: $(TOWER_MASK_SETUP_SPEF) flow/rtu_region/tower_mask_setup.tcl
	DB_IN=$(TOWER_MASK_ECO)/routed.odb ECO_ADDED=$(TOWER_MASK_ECO)/routed.added ECO_LIBS="$(lib_slow)" \
	  ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SPEF=$< ECO_SETUP_MARGIN=$(TOWER_MASK_FINAL_MARGIN) ECO_PERIOD=6.666 \
	  ECO_OUT=$(TOWER_MASK_ECO)/setup PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_BATCH) $(ROOT)/flow/rtu_region/tower_mask_setup.tcl > $(TOWER_MASK_LOGS)/setup.log 2>&1 \
	  || { tail $(TOWER_MASK_LOGS)/setup.log; exit 1; }
	@grep -E "FLW-0311|^worst slack|^tns" $(TOWER_MASK_LOGS)/setup.log

$(TOWER_MASK_ECO)/setup.def: $(TOWER_MASK_ECO)/setup.odb ;

# HOLD
# As in the release, hold is repaired on sign-off's own fast-corner
# parasitics, here of the layout after the setup repair.
TOWER_MASK_HOLD_SIGNOFF := $(TOWER_MASK)/hold_signoff
TOWER_MASK_HOLD_SPEF := $(TOWER_MASK_HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

$(TOWER_MASK_HOLD_SPEF): $(TOWER_MASK_ECO)/setup.odb
	signoff run $(TOWER_MASK_SIGNOFF) -D layout=setup --only slack --out $(TOWER_MASK_HOLD_SIGNOFF) \
	  > $(TOWER_MASK)/hold_signoff.log 2>&1 || true
	tail -2 $(TOWER_MASK)/hold_signoff.log
	test -s $@

$(TOWER_MASK_ECO)/tower_mask.odb: $(TOWER_MASK_HOLD_SPEF) flow/rtu_region/eco_hold.tcl
	DB_IN=$(TOWER_MASK_ECO)/setup.odb ECO_LIBS="$(lib_fast)" ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SPEF=$< \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_OUT=$(TOWER_MASK_ECO)/tower_mask \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_BATCH) $(ROOT)/flow/rtu_region/eco_hold.tcl > $(TOWER_MASK_LOGS)/hold.log 2>&1 \
	  || { tail $(TOWER_MASK_LOGS)/hold.log; exit 1; }
	@grep -E "^hold endpoints|^worst slack" $(TOWER_MASK_LOGS)/hold.log

$(TOWER_MASK_ECO)/tower_mask.def $(TOWER_MASK_ECO)/tower_mask.v: $(TOWER_MASK_ECO)/tower_mask.odb ;

# GDS
# The flow's layer technology names its LEF files relative to the results
# folder, where a DEF from elsewhere would lose its vias, so the merge
# reads a copy with those paths made absolute.
$(TOWER_MASK_ECO)/klayout.lyt: $(OBJECTS)/klayout.lyt
	$(PYTHON) -c 'import os, re, sys; text = open(sys.argv[1]).read(); \
	  fix = lambda m: "<lef-files>" + os.path.normpath(os.path.join(sys.argv[2], m.group(1))) + "</lef-files>"; \
	  open(sys.argv[3], "w").write(re.sub(r"<lef-files>([^<]*)</lef-files>", fix, text))' $< $(RESULTS) $@
	grep -q "<lef-files>/" $@

$(TOWER_MASK_ECO)/tower_mask.gds: $(TOWER_MASK_ECO)/tower_mask.odb $(TILE_GDS) $(TOWER_MASK_ECO)/klayout.lyt
	KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(TOWER_MASK_ECO)/tower_mask.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(@:.gds=.tmp.gds) -rd tech_file=$(TOWER_MASK_ECO)/klayout.lyt -rd layer_map="$(GDS_LAYER_MAP)" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOWER_MASK_LOGS)/merge.log 2>&1 \
	  || { tail $(TOWER_MASK_LOGS)/merge.log; exit 1; }
	mv $(@:.gds=.tmp.gds) $@

# SIGN-OFF EXTRACTION
$(TOWER_MASK)/extraction.stamp: $(TOWER_MASK_ECO)/tower_mask.gds FORCE
	@$(STAMP) $@ --file $(TOWER_MASK_ECO)/tower_mask.def

$(TOWER_MASK_EXTRACTION)/done: $(TOWER_MASK)/extraction.stamp
	rm -f $@
	signoff run $(TOWER_MASK_SIGNOFF) --only parasitics --out $(TOWER_MASK_EXTRACTION) > $(TOWER_MASK)/extraction.log 2>&1; \
	  tail -1 $(TOWER_MASK)/extraction.log
	tail -1 $(TOWER_MASK)/extraction.log | grep -q "SIGNOFF PARTIAL"
	for file in $(patsubst $(EXTRACTION)/%,$(TOWER_MASK_EXTRACTION)/%,$(EXTRACTION_FILES)); do \
	  test -s $$file || { echo "extraction: no $$file"; exit 1; }; done
	touch $@

# FLOORPLAN AND CHAINS
# The ECO's final layout against the floorplan targets, with its chains
# traced through the tiles. Its utilization is that of the routed layout.
.PHONY: tower-mask-floorplan
tower-mask-floorplan: $(TOWER_MASK_ECO)/tower_mask.gds $(TILE_PLACED) $(TILE_FLOORPLAN) $(TILE_FINAL)
	$(PYTHON) flow/check_floorplan.py $(FLOORPLAN_CHECK_OPTIONS) $(TILE_PLACED) $(TOWER_MASK_ECO)/tower_mask.def

# SCAN SHIFT
.PHONY: tower-mask-scan-check
tower-mask-scan-check: $(TOWER_MASK_ECO)/tower_mask.gds
	$(MAKE) --no-print-directory LEVEL=rtu_region scan-check SCAN_NETLIST=$(TOWER_MASK_ECO)/tower_mask.v \
	  SCAN_DIR=$(TOWER_MASK)/scan_shift

.PHONY: tower-mask-layout tower-mask-routed
tower-mask-routed: $(TOWER_MASK_ECO)/routed.odb
tower-mask-layout: $(TOWER_MASK_ECO)/tower_mask.gds

endif

# CHECKS OF RELEASE 1.1
# The sign-off extraction of the ECO's layout, its hand-off views beside
# release 1.0's, and the project's checks of the release run on them.
tower_mask_level = env $(foreach v,$(CONFIG_VARS),-u $(v)) $(MAKE) --no-print-directory -C $(ROOT) LEVEL=rtu_region

.PHONY: tower-mask-extract tower-mask-handoff tower-mask-checks tower-mask-lef-pins
tower-mask-extract:
	$(tower_mask_level) $(TOWER_MASK_EXTRACTION)/done

tower-mask-handoff:
	$(MAKE) --no-print-directory -C $(ROOT) LEVEL=rtu_tile signoff-views extract
	$(tower_mask_level) tower-mask-extract
	$(tower_mask_level) handoff-files TOWER_MASK_VIEWS=1 HANDOFF=$(TOWER_MASK_HANDOFF) RESULTS=$(TOWER_MASK)/eco \
	  FINAL_LAYOUT=tower_mask EXTRACTION=$(TOWER_MASK_EXTRACTION)
	$(MAKE) --no-print-directory -C $(ROOT) tower-mask-lef-pins

# The abstract of release 1.1 must equal release 1.0's in every pin.
tower-mask-lef-pins:
	$(MAKE) --no-print-directory -C $(ROOT) handoff
	$(PYTHON) flow/common/lef_pins.py $(ROOT)/build/handoff/rtu_region.lef $(TOWER_MASK_HANDOFF)/rtu_region.lef

tower-mask-checks: tower-mask-handoff
	$(MAKE) --no-print-directory -f signoff/checks.mk check-signoff-scripts CHECK_DIR=$(ROOT)/build/checks_tower_mask \
	  CHECK_REGION_EXTRACTION=$(TOWER_MASK_EXTRACTION) CHECK_REGION_EXTRACT=tower-mask-extract \
	  CHECK_HANDOFF=$(TOWER_MASK_HANDOFF) CHECK_HANDOFF_GOAL=tower-mask-handoff \
	  CHECK_REGION_RESULTS=$(TOWER_MASK)/eco CHECK_REGION_FINAL=tower_mask \
	  CHECK_DESIGN=$(ROOT)/designs/rtu_region_tower_mask.json

# EQUIVALENCE
# The ECO's final netlist against the patched RTL
.PHONY: tower-mask-equivalence
tower-mask-equivalence: tower-mask
	$(tower_mask_level) BUILD_NAME=rtu_region_tower_mask RTL_LIST=$(TOWER_MASK_RTL) \
	  EQ_NETLIST=$(TOWER_MASK)/eco/tower_mask.v equivalence

# PICTURE
# The README's picture of the ECO: its new cells over the macros and
# outline of the final layout.
.PHONY: tower-mask-picture
tower-mask-picture: tower-mask
	$(tower_mask_level) tower-mask-picture-file

ifeq ($(LEVEL),rtu_region)
.PHONY: tower-mask-picture-file
tower-mask-picture-file:
	{ cat $(TOWER_MASK)/eco/routed.added; grep -o 'eco_hold_[0-9]*' $(TOWER_MASK)/eco/tower_mask.def | sort -u; } \
	  > $(TOWER_MASK)/eco/added.txt
	$(PYTHON) flow/common/eco_picture.py $(TOWER_MASK)/eco/tower_mask.def $(TOWER_MASK)/eco/added.txt \
	  doc/images/rtu_region_tower_mask.png $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef))
endif
