include = "signoff/rtu_region_160.limits.toml"
design = "designs/rtu_region_160.json"

# Release 2.1: the 160 MHz grade, a new layout of release 1.3's RTL (the
# tower mask and lock phase patches applied) on the grade's tile of release
# 2.0. The final layout is the hold stage's. That stage reads the parasitics
# of a slack run on the layout before it (-D layout=6_final).
[vars]
layout = "7_eco"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The layout was made with a copy of the tile's LEF that gives its inputs a
# gate area, so that the router protects the nets that enter it. The tile is
# timed by its views with the sign-off extraction of each corner.
[[macro]]
name = "rtu_tile"
lef = "build/rtu_region_160/tile_antenna_lef/rtu_tile.lef"
gds = "build/rtu_tile_160/orfs/results/ihp-sg13g2/rtu_tile/base/6_final.gds"
lib = { slow = "build/rtu_tile_160/signoff_views/rtu_tile_slow.lib", typical = "build/rtu_tile_160/signoff_views/rtu_tile_typ.lib", fast = "build/rtu_tile_160/signoff_views/rtu_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rtu_region_160_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_region_160_shift.sdc"]

[files]
synth = "build/rtu_region_160/synth/netlist.v"
def = "build/rtu_region_160/orfs/results/ihp-sg13g2/rtu_region/base/$layout.def"
gds = "build/rtu_region_160/orfs/results/ihp-sg13g2/rtu_region/base/$layout.gds"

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
input_ns = [0.0, 2.85]

[[timing.port]]
name = ["nbr_e_*"]
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["nbr_w_*"]
modes = ["shift"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["hit_*", "ro_*"]
modes = ["shift"]
output_ns = [0.0, 3.4]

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
input_ns = [0.0, 2.85]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.4]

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

# GOALS
# Release 1.2's power of 279.2 mW scaled by the clock is 297.8 mW, and the
# grade's upsizing and read capture flops come on top.
[[goal]]
figure = "power_mw"
max = 310.0
