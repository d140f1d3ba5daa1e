# The tiles enter synthesis as a macro from their own layout, so the region
# reads only its own RTL.
RTL_LIST := flow/rtu_region/rtl_files.txt
LEVEL_GOALS := finish eco handoff equivalence scan-check
EQ_CLOCKS := clk pclk

# Results repeat exactly only at one thread count.
NUM_CORES := 4

# The final layout is the hold ECO's. Its views are written by make
# handoff, since the abstract target reads a stage of the stock flow.
FINAL_LAYOUT = 7_eco

# TILE GDS
# The region's GDS stage reads the tile's final GDS by content, and stops
# where the tile has not been finished.
STAGE_FILES_finish = $(TILE_GDS)
$(TILE_GDS):
	@echo "$@ is missing: the region's GDS needs the tile's final GDS (make LEVEL=rtu_tile finish)"; exit 1

# SCAN CHAINS
# The chains of the ECO netlist run through the tiles' final netlist, and
# the memories need the kit's functional models. Chain 8 holds exactly the
# flops clocked from the pclk tree.
SCAN_NETLIST = $(RESULTS)/7_eco.v
SCAN_TESTBENCH = tests/scan_shift/region_scan_shift_tb.sv
TILE_NETLIST ?= $(ROOT)/build/rtu_tile/orfs/results/$(PLATFORM)/rtu_tile/base/6_final.v
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_EXTRA_NETLISTS = $(TILE_NETLIST) $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_DEFINES = FUNCTIONAL
scan_flops = $$(grep -cE '^ *sg13g2_s?df' $(1))
SCAN_FLOPS = $$(( $(call scan_flops,$(SCAN_NETLIST)) + $$(grep -c '^ *rtu_tile ' $(SCAN_NETLIST)) * $(call scan_flops,$(TILE_NETLIST)) ))
SCAN_PLUSARGS = +pclk_flops=$$(grep -E -A1 '^ *sg13g2_s?df' $(SCAN_NETLIST) | grep -c 'CLK(.*pclk')

# MEMORY VIEWS
# The memory's Liberty limits A_DOUT to 6.4e-14 in a library whose unit is
# 1 pF, so no load meets it, and repair put a buffer on each of the 768 read
# data pins, in the binding read path. The flow reads copies with 0.064 pF,
# where the memory's delay tables end.
SRAM_COPIES := $(filter $(SRAM_VIEWS)/%,$(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_TYP_LIBS) $(ADDITIONAL_FAST_LIBS))
$(SRAM_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@.tmp
	grep -q 'max_capacitance  : "0.064"' $@.tmp
	mv $@.tmp $@

$(STAMPS)/synth $(STAMPS)/floorplan: $(SRAM_COPIES)

.PHONY: sram-views
sram-views: $(SRAM_COPIES)

# TILE ANTENNA VIEW
# The tile's inputs drive sg13g2_buf_1 and larger buffers, whose smallest
# gate area is taken for every input that the abstract leaves without one.
TILE_GATE_AREA := 0.1807
$(TILE_LEF): $(TILE_VIEWS)/rtu_tile.lef flow/rtu_region/tile_antenna_lef.py flow/rtu_region/rules.mk
	mkdir -p $(@D)
	$(PYTHON) flow/rtu_region/tile_antenna_lef.py --gate-area $(TILE_GATE_AREA) $< > $@.tmp
	mv $@.tmp $@

$(STAMPS)/floorplan: $(TILE_LEF)

# The flow reads the constraints that leave scan_en and test_mode free.
FLOW_SDC = $(RTU_SDC)

# FLOORPLAN TARGETS
# Both levels' placed layouts against the floorplan, with their scan chains
# traced through the tiles. The tile's utilization target is taken at its
# floorplan. The tile's layouts are read where its own flow left them and
# are never rebuilt from here, so a missing one stops the check.
TILE_RESULTS ?= $(ROOT)/build/rtu_tile/orfs/results/$(PLATFORM)/rtu_tile/base
TILE_PLACED ?= $(TILE_RESULTS)/3_place.def
TILE_FLOORPLAN = $(TILE_RESULTS)/2_floorplan.def
TILE_FINAL = $(TILE_RESULTS)/6_final.def
FLOORPLAN_CHECK_OPTIONS = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef)) \
  --floorplan $(TILE_FLOORPLAN) --final $(TILE_FINAL)

$(TILE_RESULTS)/2_floorplan.odb $(TILE_PLACED) $(TILE_FINAL):
	@echo "$@ is missing: the floorplan check needs the tile's layout (make LEVEL=rtu_tile finish)"; exit 1

$(TILE_FLOORPLAN): $(TILE_RESULTS)/2_floorplan.odb
	DB_IN=$< DEF_OUT=$@ $(PNR_BATCH) $(ROOT)/flow/common/write_def.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# The edited layouts of tests/cases/chains must each fail the same check.
.PHONY: check-floorplan
check-floorplan: $(RESULTS)/3_place.def $(TILE_PLACED) $(TILE_FLOORPLAN) $(TILE_FINAL)
	$(PYTHON) flow/check_floorplan.py $(FLOORPLAN_CHECK_OPTIONS) $(TILE_PLACED) $<
	PYTHON=$(PYTHON) bash tests/check_floorplan_cases.sh $(TILE_PLACED) $< $(FLOORPLAN_CHECK_OPTIONS)

# HOLD ECO
# Sign-off's fast corner extracts with minimum RC and finds hold misses into
# the memories that the flow's nominal extraction passes. The ECO reads
# sign-off's own fast-corner parasitics of the finished layout, puts a delay
# cell before each hold endpoint within the margin, and routes only the
# nets that changed.
ECO_SIGNOFF = $(BUILD)/eco_signoff
ECO_SPEF = $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
ECO_HOLD_MARGIN := 0.03
ECO_DELAY_CELL := sg13g2_dlygate4sd1_1
ECO_VARS := ECO_HOLD_MARGIN ECO_DELAY_CELL FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ECO_LOG = $(ORFS_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/7_eco.log
OBJECTS = $(ORFS_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/base

.PHONY: eco
eco: $(RESULTS)/7_eco.gds

$(ECO_SPEF): $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D layout=6_final --only slack --out $(ECO_SIGNOFF) > $(BUILD)/eco_signoff.log 2>&1 || true
	test -s $@

$(STAMPS)/eco: $(STAMPS)/finish FORCE
	@$(STAMP) $@ --file $< --file flow/rtu_region/eco_hold.tcl --file $(FLOW_SDC) $(call settings,$(ECO_VARS))

ECO_DB_IN ?= $(RESULTS)/6_final.odb
$(RESULTS)/7_eco.odb: $(STAMPS)/eco $(RESULTS)/6_final.gds $(ECO_SPEF) $(ECO_DB_IN)
	mkdir -p $(dir $(ECO_LOG))
	DB_IN=$(ECO_DB_IN) ECO_LIBS="$(lib_fast)" ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SPEF=$(ECO_SPEF) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_OUT=$(RESULTS)/7_eco PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_BATCH) $(ROOT)/flow/rtu_region/eco_hold.tcl > $(ECO_LOG) 2>&1 || { tail $(ECO_LOG); exit 1; }
	@grep -E "^hold endpoints|^worst slack" $(ECO_LOG)
	$(ECO_DEF_FIX)

$(RESULTS)/7_eco.def $(RESULTS)/7_eco.v $(RESULTS)/7_eco.spef: $(RESULTS)/7_eco.odb ;

# The GDS is merged by the stock flow's own step, from the ECO's DEF.
$(RESULTS)/7_eco.gds: $(RESULTS)/7_eco.odb
	KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS)/7_eco.def -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(OBJECTS)/klayout.lyt -rd layer_map="$(GDS_LAYER_MAP)" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(dir $(ECO_LOG))/7_eco_merge.log 2>&1 \
	  || { tail $(dir $(ECO_LOG))/7_eco_merge.log; exit 1; }
	mv $(@:.gds=.tmp.gds) $@
