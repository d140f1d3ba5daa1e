include = "signoff/rtu_tile_lp.limits.toml"
design = "designs/rtu_tile_lp.json"

# The tile of release 3.0: release 1.3's function with the clock gates of
# the low-power patch, laid out anew. Its bench, coverage, mutants and
# gate-level runs read the region's other sources from the same patched
# copy.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile_shift.sdc"]

[files]
synth = "build/rtu_tile_lp/synth/netlist.v"
def = "build/rtu_tile_lp/orfs/results/ihp-sg13g2/rtu_tile/base/6_final.def"
gds = "build/rtu_tile_lp/orfs/results/ihp-sg13g2/rtu_tile/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PORT BUDGETS
# The tile's budgets follow from the region's floorplan and pipeline, as
# derived in the tile budgets note.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["nbr_e_*", "win_e_in_*", "win_w_in_*"]
input_ns = [0.0, 4.466]

[[timing.port]]
name = ["nbr_w_*", "win_w_out_*", "win_e_out_*"]
output_ns = [0.0, 4.466]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]"]
reason = "reserved bits of the WIN register read as 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "test_mode"]
reason = "reserved bits of the WIN register ignore writes; the tile has no reset synchronizer or clock mux for test_mode to control, and the port is kept so that every tile and region carries the same test interface"

[power]
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"

# GOALS
# Set from the power analysis in the plan's section on release 3.0, before
# the first layout of release 3.0's RTL. The region's goal is the
# specification's 250 mW, and the tile's is its share of it beside the
# memories and the region's own logic. Margins are release 1.3's goals, at
# every mode and corner.
[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.050

[[goal]]
figure = "power_mw"
max = 40.5
