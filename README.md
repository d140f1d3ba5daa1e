# Region trigger unit

The region trigger unit (RTU) is a calorimeter trigger hard macro in IHP
SG13G2 at 150 MHz. One copy covers 8 eta columns by 16 phi rows of towers.
It subtracts pedestals, filters each tower with a 5-tap FIR, keeps the time
peaks, sums every 4x4 window with three columns from the east neighbor, and
reports the windows that pass their L0 or L1 threshold and are local maxima.
It keeps the kept Et of the last 128 crossings in a ring buffer and reads one
crossing out for each L1 accept. The chip abuts four copies along eta, and
each copy holds four instances of one hardened tile (`rtu_tile`) and twelve
256x64 memories under the top level `rtu_region`.

<img src="doc/images/rtu_region.png" alt="rtu_region layout" width="200">

Both levels are routed to GDS at full size and sign off: the sign-off
command gives **SIGNOFF PASS** for `rtu_tile` and for `rtu_region`, and the
project's own checks pass, the scan shift simulations through the tile's 8
chains and the region's 9 chains included. Nothing stands open in
`signoff/pending`. The RTL is frozen at commit `ea0edac`.

## Targets

Figures come from the sign-off command's full runs recorded in
`runs/signoff.csv` and from the project's own checks, on the layouts built
from commit `48c799f` (excerpts in runs/signoff.rst).

| target | specification | tile | region |
|---|---|---|---|
| setup, slow corner, `func` and `shift` | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.154 ns | +0.212 ns |
| hold, fast corner | 50 ps uncertainty | +0.054 ns | +0.033 ns (after the hold ECO) |
| flat timing, both levels together | setup and hold met | (in the region's run) | setup +0.270 ns slow, hold +0.061 ns fast |
| insertion delay, skew | at most 5.1 ns and 0.7 ns, over every flop and memory | 1.21 ns, 0.137 ns (own tree) | 2.23 to 2.53 ns, 0.303 ns flat at slow |
| clock slew at typical | at most 150 ps | 97 ps | 93 ps |
| port budgets | as the locked limits | derived budgets met | met (slack above) |
| tile utilization | 62% | 61.7% at the floorplan, 66.7% placed, 68.7% routed (standard cells over the core, as defined in the plan, RTL freeze) | |
| channels between tiles | at most 40 um | | 40 um |
| outline | under 7 mm2, 3:1 | 320 x 2,268 um | 1,440 x 4,320 um, 6.22 mm2 |
| static IR drop | at most 2% (1.0% a level) | 0.074% | 0.327% |
| trigger latency | at most 32 cycles | 27 cycles (bench) | 27 cycles (bench) |
| throughput | 4 cycles a crossing | 4 cycles (bench) | 4 cycles (bench) |
| timing views | within 50 ps of the routed macro | | 6.6 ps worst port arc |
| two abutted copies | setup and hold on the neighbor bus | | +2.74 / +1.57 ns slow, +4.94 / +0.58 ns fast |
| DRC, LVS, router | clean | 0, pass, 0 | 0, pass, 0 |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 27 of 30, 20 of 20 | 100%, 100%; 30 of 30, 20 of 20 |
| cells | about 128,000 placed | 26,637 | 16,403 own; 122,951 with four tiles |

Power at the bench's workload: tile 48.1 mW, region 278.5 mW with its four tiles (245.8 mW).

## Use

The test command, which CI runs on every landing:

    make check

It lints both levels, runs the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the reference model's tests and
the two-copy simulation, builds both levels at full size to GDS, and checks
the floorplan, the memory input registers, the constraints before routing,
slack and routing after it, the equivalence of each synthesized netlist
with the RTL, and the project's own checks. It ends with a line
`N passed, N failed`.

`make all` rebuilds every result from the committed files. A stage reruns
only when the content of its inputs changes. Other targets, each with
`LEVEL=rtu_tile` or `LEVEL=rtu_region`: `synth`, `floorplan`, `place`,
`cts`, `grt`, `route`, `finish`, `eco` (region), `abstract`, `timing`,
`picture`, `equivalence`, `scan-check`, `early`. The project's own
sign-off checks run with `make -f signoff/checks.mk check-signoff-scripts`,
and the whole sign-off of a level with `signoff run signoff/LEVEL.toml`,
the tile first.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, Python 3 with
NumPy, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and the
step that each runs.

## Contents

| folder | content |
|---|---|
| doc/ | the plan (specification, floorplan, clocking, RTL freeze), the interface, the design review, the tile's budgets, the project's sign-off checks |
| rtl/ | SystemVerilog, one module per file; `PHI_ROWS` in `rtu_pkg` |
| tb/ | the self-checking testbench that the sign-off command runs |
| model/ | the bit-exact reference model |
| tests/ | lint, the two-copy, scan shift and four-state simulations, model tests, the landing checks |
| constraints/ | SDC for each level and mode, and the flow's own |
| flow/ | floorplan, pins, power grid, scan, clock tree, antenna, ECO and checks of each level |
| signoff/ | sign-off configurations, locked limits, open items, the project's own checks |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |
| tools/ | everything that names the tools |
