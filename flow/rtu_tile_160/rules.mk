# The tile's RTL is release 1.0's. Its design file names the patched copy
# of the whole design for the bench, whose plusargs would otherwise reach
# the synthesis stamp.
RTL_LIST := flow/rtu_tile_160/rtl_files.txt

# The placed DEF stays for the floorplan check at the region.
LEVEL_GOALS := place finish abstract signoff-views scan-check equivalence

# Results repeat exactly only at one thread count.
NUM_CORES := 6

# The flow reads the constraints that leave scan_en free.
FLOW_SDC = $(RTU_SDC)

# The region's flow reads the views of the routed tile with the flow's own
# extraction. Its sign-off and hand-off views read the sign-off views.
ABSTRACT_STAGE = finish

# The scan chains of the final netlist are checked by simulation.
SCAN_TESTBENCH = tests/scan_shift/scan_shift_tb.sv
