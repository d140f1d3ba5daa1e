# The tile of release 3.0 is synthesized from the patched copy of the RTL
# that make low-power-source writes.
RTL_LIST := flow/rtu_tile_lp/rtl_files.txt
$(STAMPS)/synth: $(ROOT)/build/rtu_lp/src/done

# The placed DEF stays for the floorplan check at the region.
LEVEL_GOALS := place finish abstract signoff-views scan-check equivalence

# Results repeat exactly only at one thread count.
NUM_CORES := 6

# The flow reads the constraints that leave scan_en free.
FLOW_SDC = $(RTU_SDC)

# The estimates follow the slow corner's extraction rules, and their
# settings are inputs of every stage that times.
export PNR_RULES_FILE = $(RULES_DIR)/rcx_slow.rules
STAGE_FILES_place = flow/common/layer_rc.tcl tools/estimates.tcl $(PNR_RULES_FILE)
$(STAMPS)/floorplan: $(PNR_RULES_FILE)

# The region's flow reads the sign-off views of the routed tile.
ABSTRACT_STAGE = finish

# The scan chains of the final netlist are checked by simulation.
SCAN_TESTBENCH = tests/scan_shift/scan_shift_tb.sv
