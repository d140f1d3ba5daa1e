# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Commands that the Makefile runs by these names
PNR_EXE := $(LAYPNR)
PNR_BATCH = $(LAYPNR) -exit -no_init -threads $(NUM_CORES)

# The tool's own command that makes its estimates follow extraction rules,
# sourced by flow/common/layer_rc.tcl
export PNR_ESTIMATE_TCL := $(ROOT)/tools/estimates.tcl
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1)

# SYNTHESIS
# Standard cells at the slow corner first, since the first library sets the
# units, then the macros' slow views.
SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
SYNTH_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_RESETS ?= rst_n

SYNTH_STAMP_VARS = DESIGN_NAME RTL_FILES SYNTH_LIBS SYNTH_TECH_LEF SYNTH_DONT_USE SYNTH_SDC SYNTH_RESETS \
  SIGNOFF_SDC_DIR TOOL_VERSIONS NUM_CORES

define run_synth
	rm -rf $(SYNTH_STAGES) && mkdir -p $(SYNTH_DIR)/reports
	cd $(SYNTH_DIR) && SYNTH_THREADS=$(NUM_CORES) SYNTH_TOP=$(DESIGN_NAME) \
	  SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS="$(SYNTH_RESETS)" \
	  SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  SYNTH_STAGES=$(SYNTH_STAGES) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	  $(GATESYN) --run-record $(SYNTH_DIR)/run.json $(ROOT)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@
	@grep -hE " cells$$|^ *Chip area|of which|^wns|^tns" $(SYNTH_DIR)/reports/cells.rpt $(SYNTH_DIR)/reports/wns.rpt
endef

# PLACE AND ROUTE
# The stock flow runs on the place and route tool, from the gate netlist of
# the synthesis above. The -o options keep it from synthesizing again.
ORFS = mkdir -p $(ORFS_HOME) && cd $(ORFS_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk WORK_HOME=$(ORFS_HOME) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(NETLIST) NUM_CORES=$(NUM_CORES) RTU_ROOT=$(ROOT) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_SCAN_OUTPUTS ?= scan_out
EQ_CLOCKS ?= clk
EQ_BUDGET_S ?= 3600
# With more than one clock the checker cannot judge pulses between them, so
# a level with pclk turns that rule off, and glitches and crossings are left
# to the crossing check of sign-off.
EQ_CONTROL_RULE ?= $(if $(word 2,$(EQ_CLOCKS)),off,on)
# The netlist proved, the synthesized one unless a layout's is named
EQ_NETLIST ?= $(NETLIST)

.PHONY: eqcheck equivalence
equivalence: eqcheck

eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cd $(SYNTH_DIR) && $(GATESYN) ref --top $(DESIGN_NAME) $(foreach l,$(SYNTH_LIBS),--lib $(l)) \
	  $(foreach p,$(EQ_SCAN_OUTPUTS),--remove-port $(p)) --findings $(EQ_DIR)/in/findings.txt \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) $(ROOT)/flow/common/drop_ports.py $(EQ_NETLIST) $(DESIGN_NAME) $(EQ_SCAN_OUTPUTS) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|' \
	  -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(EQ_CLOCKS)))|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	  -e 's|@CONTROL_RULE@|$(EQ_CONTROL_RULE)|' \
	  -e 's|@THREADS@|$(NUM_CORES)|' $(ROOT)/tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; echo "eqcheck exit $$status"; exit $$status

# SCAN SHIFT
# The simulator compiles and runs the files of list $(1) with top $(2) and
# plusargs $(3) into log $(4), and exits nonzero on an error.
define run_scan_sim
	$(POPPY) sim -f $(1) --top $(2) $(3) > $(4) 2>&1; status=$$?; \
	  grep -E "scan_shift|SCAN SHIFT|ERROR|FATAL" $(4); exit $$status
endef

# FOUR-STATE SIMULATION
# The simulator runs the files of list $(1) with top $(2) and the macros
# $(3) defined into log $(4), and exits nonzero on an error.
define run_four_state_sim
	$(POPPY) sim $(foreach macro,$(3),-D$(macro)) -f $(1) --top $(2) > $(4) 2>&1; status=$$?; \
	  grep -E "ERROR|FATAL|^[a-z_]+: " $(4) | head -20; exit $$status
endef
