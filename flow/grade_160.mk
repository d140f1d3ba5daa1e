# RELEASES 2.0 AND 2.1: THE 160 MHZ GRADE
# Both levels laid out anew at a 6.25 ns clock, the tile from release 1.0's
# RTL and the region, since release 2.1, from release 1.3's. Each level is
# made in a make of its own, without the settings that this make exports
# for its own level.
GRADE_TILE := $(ROOT)/build/rtu_tile_160
GRADE_REGION := $(ROOT)/build/rtu_region_160
GRADE_HANDOFF := $(ROOT)/build/handoff_160
GRADE_TILE_RESULTS := $(GRADE_TILE)/orfs/results/$(PLATFORM)/rtu_tile/base
GRADE_REGION_RESULTS := $(GRADE_REGION)/orfs/results/$(PLATFORM)/rtu_region/base
grade_make = env $(foreach v,$(CONFIG_VARS),-u $(v)) $(MAKE) --no-print-directory -C $(ROOT) -f $(firstword $(MAKEFILE_LIST))

.PHONY: grade grade-handoff grade-lef grade-equivalence grade-floorplan grade-checks grade-picture
grade:
	$(grade_make) LEVEL=rtu_tile_160 level-goals
	$(grade_make) lock-phase-source
	$(grade_make) LEVEL=rtu_region_160 level-goals

# HAND-OFF
grade-handoff:
	$(grade_make) lock-phase-source
	$(grade_make) LEVEL=rtu_tile_160 signoff-views extract
	$(grade_make) LEVEL=rtu_region_160 extract
	$(grade_make) LEVEL=rtu_region_160 handoff-files HANDOFF=$(GRADE_HANDOFF)

# ABSTRACT
# The grade keeps release 1.2's outline, pins, layers, obstructions and
# supply pins, which must be equal statement for statement. The antenna
# figures of each pin come from the grade's own wires and buffers behind it
# and are handed off with it, so they are listed pin by pin, not compared.
# A copy of the grade's abstract with clk moved by 1 um must fail.
GRADE_ABSTRACT := $(GRADE_REGION)/abstract
lef_compare = $(PYTHON) flow/common/lef_compare.py $(TIMING_ECO_HANDOFF)/rtu_region.lef

grade-lef:
	$(grade_make) timing-eco-handoff grade-handoff
	mkdir -p $(GRADE_ABSTRACT)
	$(lef_compare) $(GRADE_HANDOFF)/rtu_region.lef --antenna-list $(GRADE_ABSTRACT)/antenna_differences.csv
	@echo "antenna figures by pin: $(GRADE_ABSTRACT)/antenna_differences.csv"
	awk '$$1 == "PIN" { pin = $$2 } pin == "clk" && $$1 == "RECT" { $$2 += 1; $$4 += 1 } \
	  $$1 == "END" && $$2 == pin { pin = "" } { print }' $(GRADE_HANDOFF)/rtu_region.lef > $(GRADE_ABSTRACT)/moved_pin.lef
	! $(lef_compare) $(GRADE_ABSTRACT)/moved_pin.lef > $(GRADE_ABSTRACT)/moved_pin.txt
	grep -q "^MISS pin clk" $(GRADE_ABSTRACT)/moved_pin.txt
	@echo "the comparison fails on the grade's abstract with clk moved by 1 um"

# EQUIVALENCE
# The synthesized netlists are proved by each level's own goals, and the
# final netlists here.
grade-equivalence:
	$(grade_make) LEVEL=rtu_tile_160 EQ_NETLIST=$(GRADE_TILE_RESULTS)/6_final.v \
	  EQ_DIR=$(realpath $(GRADE_TILE))/equivalence_final equivalence
	$(grade_make) LEVEL=rtu_region_160 EQ_NETLIST=$(GRADE_REGION_RESULTS)/7_eco.v \
	  EQ_DIR=$(realpath $(GRADE_REGION))/equivalence_final equivalence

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
