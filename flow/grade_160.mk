# RELEASE 2.0: THE 160 MHZ GRADE
# Both levels laid out anew at a 6.25 ns clock, the region from release
# 1.1's RTL. Each level is made in a make of its own, without the settings
# that this make exports for its own level.
GRADE_TILE := $(ROOT)/build/rtu_tile_160
GRADE_REGION := $(ROOT)/build/rtu_region_160
GRADE_HANDOFF := $(ROOT)/build/handoff_160
GRADE_TILE_RESULTS := $(GRADE_TILE)/orfs/results/$(PLATFORM)/rtu_tile/base
GRADE_REGION_RESULTS := $(GRADE_REGION)/orfs/results/$(PLATFORM)/rtu_region/base
grade_make = env $(foreach v,$(CONFIG_VARS),-u $(v)) $(MAKE) --no-print-directory -C $(ROOT) -f $(firstword $(MAKEFILE_LIST))

.PHONY: grade grade-handoff grade-lef grade-equivalence grade-floorplan grade-checks grade-picture
grade:
	$(grade_make) LEVEL=rtu_tile_160 level-goals
	$(grade_make) tower-mask-source
	$(grade_make) LEVEL=rtu_region_160 level-goals

# HAND-OFF
grade-handoff:
	$(grade_make) tower-mask-source
	$(grade_make) LEVEL=rtu_tile_160 signoff-views extract
	$(grade_make) LEVEL=rtu_region_160 extract
	$(grade_make) LEVEL=rtu_region_160 handoff-files HANDOFF=$(GRADE_HANDOFF)

# The grade keeps release 1.2's abstract. The pins, obstructions, layers and
# supply pins must be equal line for line. The antenna figures of each pin
# come from the wires inside the layout, so cmp reports where they differ.
grade-lef:
	$(grade_make) timing-eco-handoff grade-handoff
	cmp $(TIMING_ECO_HANDOFF)/rtu_region.lef $(GRADE_HANDOFF)/rtu_region.lef \
	  || echo "the grade's abstract differs from release 1.2's in the lines above"
	grep -v ANTENNA $(TIMING_ECO_HANDOFF)/rtu_region.lef > $(GRADE_REGION)/release_1_2.geometry.lef
	grep -v ANTENNA $(GRADE_HANDOFF)/rtu_region.lef > $(GRADE_REGION)/grade.geometry.lef
	cmp $(GRADE_REGION)/release_1_2.geometry.lef $(GRADE_REGION)/grade.geometry.lef
	@echo "the grade's pins, obstructions, layers and supply pins equal release 1.2's"

# EQUIVALENCE
# The synthesized netlists are proved by each level's own goals, and the
# final netlists here.
grade-equivalence:
	$(grade_make) LEVEL=rtu_tile_160 EQ_NETLIST=$(GRADE_TILE_RESULTS)/6_final.v \
	  EQ_DIR=$(realpath $(GRADE_TILE))/eqcheck_final eqcheck
	$(grade_make) LEVEL=rtu_region_160 EQ_NETLIST=$(GRADE_REGION_RESULTS)/7_eco.v \
	  EQ_DIR=$(realpath $(GRADE_REGION))/eqcheck_final eqcheck

# FLOORPLAN, CHAINS AND SCAN SHIFT
grade-floorplan:
	$(grade_make) LEVEL=rtu_region_160 check-floorplan

# PROJECT CHECKS
grade-checks: grade-handoff
	$(MAKE) --no-print-directory -f signoff/checks.mk check-signoff-scripts CHECK_DIR=$(ROOT)/build/checks_160 \
	  CHECK_TILE_RESULTS=$(GRADE_TILE_RESULTS) CHECK_REGION_RESULTS=$(GRADE_REGION_RESULTS) CHECK_REGION_FINAL=7_eco \
	  CHECK_TILE_VIEWS=$(GRADE_TILE)/views CHECK_TILE_EXTRACTION=$(GRADE_TILE)/extraction \
	  CHECK_REGION_EXTRACTION=$(GRADE_REGION)/extraction \
	  CHECK_TILE_EXTRACT="LEVEL=rtu_tile_160 extract" CHECK_REGION_EXTRACT="LEVEL=rtu_region_160 extract" \
	  CHECK_HANDOFF=$(GRADE_HANDOFF) CHECK_HANDOFF_GOAL=grade-handoff \
	  CHECK_DESIGN=$(ROOT)/designs/rtu_region_160.json CHECK_SDC_NAME=rtu_region_160 CHECK_PERIOD=6.25

# PICTURE
grade-picture:
	$(PYTHON) flow/common/gds_picture.py $(GRADE_REGION_RESULTS)/7_eco.gds doc/images/rtu_region_160.png \
	  --width 240 --height 720
