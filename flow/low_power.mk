# RELEASE 3.0: THE LOW-POWER BASE
# Both levels laid out anew at 150 MHz from release 1.3's RTL with the
# patches of eco/lock_phase_fix and eco/low_power applied after those of
# eco/tower_mask, eco/lock_phase, eco/coef_reset and eco/core_ready. The
# reference tree of the differential simulation takes the same patches but
# the low-power RTL patch. Each level
# is made in a make of its own, without the settings that this make exports
# for its own level.
LOW_POWER := $(ROOT)/build/rtu_lp
LOW_POWER_SRC := $(LOW_POWER)/src
LOW_POWER_REF := $(LOW_POWER)/ref
LOW_POWER_FIX_PATCHES := $(wildcard $(addprefix eco/lock_phase_fix/,rtl.patch model.patch bench.patch))
LOW_POWER_BENCH_PATCHES := $(wildcard $(addprefix eco/low_power/,model.patch bench.patch))
LOW_POWER_RTL_PATCH := $(wildcard eco/low_power/rtl.patch)
LOW_POWER_TILE := $(ROOT)/build/rtu_tile_lp
LOW_POWER_REGION := $(ROOT)/build/rtu_region_lp
LOW_POWER_TILE_RESULTS := $(LOW_POWER_TILE)/orfs/results/$(PLATFORM)/rtu_tile/base
LOW_POWER_REGION_RESULTS := $(LOW_POWER_REGION)/orfs/results/$(PLATFORM)/rtu_region/base
LOW_POWER_HANDOFF := $(ROOT)/build/handoff_lp
low_power_make = env $(foreach v,$(CONFIG_VARS),-u $(v)) $(MAKE) --no-print-directory -C $(ROOT) -f $(firstword $(MAKEFILE_LIST))

# SOURCES
.PHONY: low-power-source
low-power-source: $(LOW_POWER_SRC)/done $(LOW_POWER_REF)/done

$(LOW_POWER)/source.stamp: $(LOCK_PHASE_SRC)/done FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(LOCK_PHASE)/source.stamp \
	  $(foreach file,$(LOW_POWER_FIX_PATCHES) $(LOW_POWER_BENCH_PATCHES) $(LOW_POWER_RTL_PATCH),--file $(file))

$(LOW_POWER_REF)/done: $(LOW_POWER)/source.stamp
	rm -rf $(LOW_POWER_REF) && mkdir -p $(LOW_POWER_REF)
	cp -r $(addprefix $(LOCK_PHASE_SRC)/,$(TOWER_MASK_TREES)) $(LOW_POWER_REF)/
	$(foreach patch,$(LOW_POWER_FIX_PATCHES) $(LOW_POWER_BENCH_PATCHES),patch -d $(LOW_POWER_REF) -p1 -s --no-backup-if-mismatch < $(patch) &&) true
	touch $@

$(LOW_POWER_SRC)/done: $(LOW_POWER_REF)/done
	rm -rf $(LOW_POWER_SRC) && mkdir -p $(LOW_POWER_SRC)
	cp -r $(addprefix $(LOW_POWER_REF)/,$(TOWER_MASK_TREES)) $(LOW_POWER_SRC)/
	$(foreach patch,$(LOW_POWER_RTL_PATCH),patch -d $(LOW_POWER_SRC) -p1 -s --no-backup-if-mismatch < $(patch) &&) true
	touch $@

# LAYOUT
.PHONY: low-power
low-power: $(LOW_POWER_SRC)/done
	$(low_power_make) LEVEL=rtu_tile_lp level-goals
	$(low_power_make) LEVEL=rtu_region_lp level-goals

# HAND-OFF
.PHONY: low-power-handoff
low-power-handoff: $(LOW_POWER_SRC)/done
	$(low_power_make) LEVEL=rtu_tile_lp signoff-views extract
	$(low_power_make) LEVEL=rtu_region_lp extract
	$(low_power_make) LEVEL=rtu_region_lp handoff-files HANDOFF=$(LOW_POWER_HANDOFF)

# ABSTRACT
# Release 3.0 keeps release 1.3's outline, pins, layers, obstructions and
# supply pins, statement for statement, but for the lines listed with their
# reason in flow/rtu_region_lp/abstract_allowed.tsv. The antenna figures of
# each pin come from release 3.0's own wires and buffers and are listed pin
# by pin.
LOW_POWER_ABSTRACT := $(LOW_POWER_REGION)/abstract
lp_lef_compare = $(PYTHON) flow/common/lef_compare.py $(LOCK_PHASE_HANDOFF)/rtu_region.lef

.PHONY: low-power-lef
low-power-lef:
	$(low_power_make) lock-phase-handoff low-power-handoff
	mkdir -p $(LOW_POWER_ABSTRACT)
	$(lp_lef_compare) $(LOW_POWER_HANDOFF)/rtu_region.lef --antenna-list $(LOW_POWER_ABSTRACT)/antenna_differences.csv \
	  --allow flow/rtu_region_lp/abstract_allowed.tsv
	@echo "antenna figures by pin: $(LOW_POWER_ABSTRACT)/antenna_differences.csv"

# EQUIVALENCE
# The synthesized netlists are proved by each level's own goals, and the
# final netlists here.
.PHONY: low-power-equivalence
low-power-equivalence:
	$(low_power_make) LEVEL=rtu_tile_lp EQ_NETLIST=$(LOW_POWER_TILE_RESULTS)/6_final.v \
	  EQ_DIR=$(realpath $(LOW_POWER_TILE))/equivalence_final equivalence
	$(low_power_make) LEVEL=rtu_region_lp EQ_NETLIST=$(LOW_POWER_REGION_RESULTS)/7_eco.v \
	  EQ_DIR=$(realpath $(LOW_POWER_REGION))/equivalence_final equivalence

# FLOORPLAN, CHAINS AND SCAN SHIFT
.PHONY: low-power-floorplan
low-power-floorplan:
	$(low_power_make) LEVEL=rtu_region_lp check-floorplan

# PROJECT CHECKS
.PHONY: low-power-checks
low-power-checks: low-power-handoff
	$(MAKE) --no-print-directory -f signoff/checks.mk check-signoff-scripts CHECK_DIR=$(ROOT)/build/checks_lp \
	  CHECK_TILE_RESULTS=$(LOW_POWER_TILE_RESULTS) CHECK_REGION_RESULTS=$(LOW_POWER_REGION_RESULTS) CHECK_REGION_FINAL=7_eco \
	  CHECK_TILE_VIEWS=$(LOW_POWER_TILE)/views CHECK_TILE_EXTRACTION=$(LOW_POWER_TILE)/extraction \
	  CHECK_REGION_EXTRACTION=$(LOW_POWER_REGION)/extraction \
	  CHECK_TILE_EXTRACT="LEVEL=rtu_tile_lp extract" CHECK_REGION_EXTRACT="LEVEL=rtu_region_lp extract" \
	  CHECK_HANDOFF=$(LOW_POWER_HANDOFF) CHECK_HANDOFF_GOAL=low-power-handoff \
	  CHECK_DESIGN=$(ROOT)/designs/rtu_region_lp.json

# DIFFERENTIAL SIMULATION
# Every run of the region's bench on the reference RTL and on release 3.0's,
# with every defined output compared in every cycle.
.PHONY: low-power-diff
low-power-diff: low-power-source
	REF=$(LOW_POWER_REF)/rtl CAND=$(LOW_POWER_SRC)/rtl TB=$(LOW_POWER_SRC)/tb BUILD_DIR=$(ROOT)/build/diff \
	  bash tests/run_diff.sh

# PICTURES
# The region's final layout, and the tile's registers coloured by the
# clock gate that clocks them (grey: the free clock; black: the gates).
.PHONY: low-power-picture
low-power-picture:
	$(PYTHON) flow/common/gds_picture.py $(LOW_POWER_REGION_RESULTS)/7_eco.gds doc/images/rtu_region_lp.png \
	  --width 240 --height 720
	$(PYTHON) flow/common/gate_picture.py $(LOW_POWER_TILE_RESULTS)/6_final.def $(LOW_POWER_TILE_RESULTS)/6_final.v \
	  doc/images/rtu_tile_lp_gates.png --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --width 300 --height 1400 \
	  --legend $(LOW_POWER_TILE)/gate_groups.txt

# IDLE POWER
# Both clocks running and no lock, over the idle stretch of the bench's
# workload run, for release 1.3 and release 3.0. Release 1.3's final
# netlists run on the reference tree's bench, which holds the same stretch.
# Each region counts its tiles at their own idle figure.
LOW_POWER_IDLE := $(ROOT)/build/idle_power
idle_power = $(PYTHON) flow/common/idle_power.py
.PHONY: low-power-power
low-power-power: low-power-source
	rm -rf $(LOW_POWER_IDLE) && mkdir -p $(LOW_POWER_IDLE)
	$(idle_power) signoff/rtu_tile_lock_phase.toml $(LOW_POWER_IDLE)/tile_1p3 \
	  --bench-tree build/rtu_region_lock_phase/src build/rtu_lp/ref > $(LOW_POWER_IDLE)/tile_1p3.mw & \
	  $(idle_power) signoff/rtu_tile_lp.toml $(LOW_POWER_IDLE)/tile_3p0 > $(LOW_POWER_IDLE)/tile_3p0.mw & \
	  wait
	$(idle_power) signoff/rtu_region_lock_phase.toml $(LOW_POWER_IDLE)/region_1p3 \
	  --bench-tree build/rtu_region_lock_phase/src build/rtu_lp/ref --tile-mw $$(cat $(LOW_POWER_IDLE)/tile_1p3.mw) \
	  > $(LOW_POWER_IDLE)/region_1p3.mw & \
	  $(idle_power) signoff/rtu_region_lp.toml $(LOW_POWER_IDLE)/region_3p0 --tile-mw $$(cat $(LOW_POWER_IDLE)/tile_3p0.mw) \
	  > $(LOW_POWER_IDLE)/region_3p0.mw & \
	  wait
	for name in tile_1p3 tile_3p0 region_1p3 region_3p0; do \
	  test -s $(LOW_POWER_IDLE)/$$name.mw || { echo "no idle power for $$name"; exit 1; }; done
	printf 'release tile_mw region_mw\n1.3 %s %s\n3.0 %s %s\n' $$(cat $(LOW_POWER_IDLE)/tile_1p3.mw) \
	  $$(cat $(LOW_POWER_IDLE)/region_1p3.mw) $$(cat $(LOW_POWER_IDLE)/tile_3p0.mw) $$(cat $(LOW_POWER_IDLE)/region_3p0.mw) \
	  > $(LOW_POWER_IDLE)/idle.txt
	@cat $(LOW_POWER_IDLE)/idle.txt
