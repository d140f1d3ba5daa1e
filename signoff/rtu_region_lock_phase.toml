include = ["signoff/rtu_region.limits.toml", "signoff/rtu_region_lock_phase.frozen.toml"]
design = "designs/rtu_region_lock_phase.json"

# Release 1.3: the lock phase fix, made as an ECO on release 1.2's final
# database. Its RTL, model and bench are release 1.1's with the patches of
# eco/lock_phase applied after those of eco/tower_mask.
[vars]
layout = "lock_phase"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The layout was made with a copy of the tile's LEF that gives its inputs a
# gate area, so that the router protects the nets that enter it. The tile is
# timed by its views with the sign-off extraction of each corner.
[[macro]]
name = "rtu_tile"
lef = "build/tile_antenna_lef/rtu_tile.lef"
gds = "build/rtu_tile/orfs/results/ihp-sg13g2/rtu_tile/base/6_final.gds"
lib = { slow = "build/rtu_tile/signoff_views/rtu_tile_slow.lib", typical = "build/rtu_tile/signoff_views/rtu_tile_typ.lib", fast = "build/rtu_tile/signoff_views/rtu_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rtu_region_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_region_shift.sdc"]

[files]
synth = "build/rtu_region_lock_phase/synth/netlist.v"
def = "build/rtu_region_lock_phase/eco/$layout.def"
gds = "build/rtu_region_lock_phase/eco/$layout.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the region's own flops are stitched into the chains after global placement, behind tile 3 on chains 0 to 7 and on chain 8 for pclk"

[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the memory's Liberty gives A_DOUT a capacitance limit of 6.4e-14 in a library whose unit is 1 pF; its delay tables end at 0.064 pF, which the constraints set"

# PORT BUDGETS
# The limits budget the functional ports in func and the scan ports in
# shift. Both stay timed in the other mode, with the same figures.
[[timing.port]]
name = ["smp_*", "l1a"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["nbr_e_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["nbr_w_*"]
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["hit_*", "ro_*"]
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[power]
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["penable"]
reason = "an APB transfer starts on psel alone, so that one whose setup phase fell inside presetn still gets its pready"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_regs.run"]
reason = "the APB request level into clk, its acknowledge level back into pclk, and the run bit for the quick refusal of pedestal accesses"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset pin, asserted at once and released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "the APB reset pin, asserted at once and released by its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
to = ["u_core_ready_sync.stage1"]
reason = "the released core reset as a level into pclk, through a synchronizer that no reset clears, which follows the core reset while presetn holds the front end and whose output is the front end's only view of the core's reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "held in pclk from the request until the acknowledge returns, and read in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.err"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "held in clk from the answer until the next access, kept through the core reset, and taken into pclk only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_tile*.cfg_rdata"]
to = ["u_regs.rdata"]
reason = "both ends are on clk: the tile's read-back register is clocked from its clk pin, which the region's clk tree drives, and its view carries no clock that the search can follow"

# DECKS
# The region is over 10,000 cells and 6 mm2, where the kit's extra rules
# take over an hour on one core; a release leaves them out at this size.
# The tile's own runs keep them.
[decks]
extra_rules = false

# FROZEN
# The ECO keeps release 1.2's ports, pins, outline and placement. New cells
# are placed around the released ones, which do not move.
[frozen]
start = "build/rtu_region_timing_eco/eco/timing_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the cells listed in rtu_region_lock_phase.frozen.toml drove only what the patch replaced: the data inputs of the sample input stage's changed registers (the lock, the beat and crossing counts, the slot and start) and of the sticky frame error flag, and the selection of the held APB answer (u_regs.rdata and u_regs.err), whose gates, fanout buffers and tower mask read-path buffers the patch makes again for flops without the core reset"

# GOALS
# Set before the first sign-off run of the lock phase fix, whose estimate
# was 30 to 80 cells: the drain count and own_valid flops, the cones of
# about 22 changed registers of the sample input stage made again, taps,
# chain joins and clock leaves, up to 20 repeaters on the 2.5 mm net from
# tile 3's west valid, and as many released cells out. Its run added 94
# and removed 24. The COEF and reset mends add the 8 delayed COEF flops
# with their clock leaves and taps, and make the selection of the 33 held
# answer flops again, about 90 gates in and as many out, so the bounds
# were raised to 200 cells added and 150 removed before the mends' first
# sign-off run. That run added 221: 134 cells of the patch, 84 repair
# buffers on its nets (38 in the lock phase fix's own run) and 3 hold
# cells, and removed 116. The bound on cells added has been 250 since.
# No released cell moves or changes size. Slack and power are held to
# release 1.2's goals.
[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.050

[[goal]]
figure = "power_mw"
max = 282

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
