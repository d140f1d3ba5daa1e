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

## Release 1.1

Release 1.1 adds a tower mask: one bit per tower in the registers TMASK0 to
TMASK3 (0x0020 to 0x002C), which silences a noisy tower without masking the
sixteen windows it reaches and may be written while running. It is made as
an ECO on release 1.0's final routed database, so the tile, the ports, the
pins, the outline and every released cell's place stay as released, and
the abstract equals release 1.0's in all 768 pins. The interface note gives
the registers and the exact cycle from which a write applies, and the plan
the ECO's logic and stages.

`make signoff` on a clean checkout of commit `e8211bb` rebuilt the tile,
region 1.0 and the ECO, and the sign-off command gave **SIGNOFF PASS** for
all three with `--record`: `rtu_tile` (28 passed), `rtu_region` (30) and
`rtu_region_tower_mask` (31, its `[frozen]` table and goals included). The
project's checks of the ECO layout passed in the same run: flat timing,
the views of both releases, two abutted copies, TopMetal2 spacing, the
four-state simulation, the floorplan and chain check, the scan shift
through all nine chains and the equivalence of the ECO netlist with the
patched RTL. The record is committed in `af2995a`, and `make release` on
that commit ran the three configurations with `--release` against it:
SIGNOFF PASS for all three, with nothing open.

<img src="doc/images/rtu_region_tower_mask.png" alt="new cells of the tower mask ECO" width="160">

The picture shows the ECO's new cells in red over the tiles and memories:
the mask logic beside each stripe's subtractors in the north band, the
repeaters of the read-back and strobe nets in the middle channel, and the
decode and read joins in the south band (`make tower-mask-picture`).

For the chip, release 1.1 changes only the register map (TMASK, and the
refusal of its addresses in release 1.0) and the views' numbers. The new
views are in `build/handoff_tower_mask` (`make tower-mask-handoff`).

| figure | release 1.0 | release 1.1 |
|---|---|---|
| setup, slow corner | +0.212 ns | +0.021 ns (the TMASK read-back between the bands) |
| hold, fast corner | +0.033 ns | +0.033 ns |
| clock latency, skew (sign-off, own registers) | | 2.63 ns, 0.313 ns |
| clock slew at typical | 93 ps | 106 ps |
| static IR drop | 0.327% | 0.327% |
| power (typical, bench workload) | 278.5 mW | 279.2 mW |
| cells of the top | 16,403 | 17,871 placed (1,511 added, 45 removed, 0 moved, 0 resized) |
| scan | 8 chains of 2,525 to 2,530 on `clk` | 8 chains of 2,545 to 2,550 on `clk`, 1 of 92 on `pclk` |
| coverage, mutants (patched RTL and bench) | 100%, 100%; 30 of 30, 20 of 20 | 100%, 100%; 30 of 30, 20 of 20 |

The ECO's record in runs/ gives the patch against its estimate (1,511
cells against the plan's 900 to 1,000: the synthesis builds each mask
register's enable from two cells, and the repair of the nets between the
bands took 194 buffers) and what failed on the way. Open for release 1.1:
setup is thin, +0.021 ns at sign-off and +0.0015 ns in the project's flat
check, and the setup stage on sign-off's parasitics made no change, so the
figure rests on the routed layout.

## Release 1.0

Release 1.0 is commit `286dc3d`. `make signoff` on a clean checkout of that
commit rebuilt both levels from the RTL to GDS, the region's hold ECO
included, and the sign-off command gave **SIGNOFF PASS** for `rtu_tile`
(28 checks passed) and for `rtu_region` (30 checks passed). The
floorplan and scan chain check, the scan shift simulations of both levels,
the hand-off views and the project's five sign-off checks passed in the same
run. The RTL is frozen at commit `ea0edac`.

Closed: every target of the specification below, at both levels, and the
acceptance run of two abutted copies through their views.

Open, and listed in `signoff/pending` where a check stands behind it:

- The kit's whole DRC deck, run once on the hand-off GDS outside the
  sign-off command, marks the memories' own Metal1 pins as off the 5 nm
  grid (12,288 places, drawn so in the kit's memory layout) and the density
  rules of a layout without fill (107 windows). Fill is left to the chip.
  The deck's extra rules added no marker, and the sign-off command's own
  DRC with the extra rules passed (the DRC run record in runs/).
- The region is built against the tile's views with the flow's nominal RC,
  which are up to 0.22 ns optimistic through the tiles. Its sign-off, the
  flat check and the hand-off views use the sign-off extraction, and pass.
- Hold margins at the fast corner are thin: +0.033 ns in the region after
  its hold ECO and +0.054 ns in the tile.
- Power and IR drop are figures of one corner (typical) and one workload,
  with an ideal supply on every TopMetal1 strap.

## Targets

Figures come from the release run: the sign-off command's reports of both
levels (recorded in `runs/signoff.csv`, excerpts in the sign-off run record) and
the project's own checks on the same layouts.

| target | specification | tile | region |
|---|---|---|---|
| setup, slow corner, `func` and `shift` | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.154 ns | +0.212 ns |
| hold, fast corner | 50 ps uncertainty | +0.054 ns | +0.033 ns (after the hold ECO) |
| flat timing, both levels together, sign-off RC | setup and hold met | (in the region's check) | setup +0.212 ns slow, hold +0.032 ns fast |
| insertion delay, skew | at most 5.1 ns and 0.7 ns, over every flop and memory | 1.21 ns, 0.137 ns (own tree) | 2.43 to 2.71 ns, 0.280 ns flat at slow |
| clock slew at typical | at most 150 ps | 97 ps | 93 ps |
| port budgets | as the locked limits | derived budgets met | met (slack above) |
| tile utilization | 62% | 61.7% at the floorplan, 66.7% placed, 68.7% routed (standard cells over the core, as defined in the plan, RTL freeze) | |
| channels between tiles | at most 40 um | | 40 um |
| outline | under 7 mm2, 3:1 | 320 x 2,268 um (725,760 um2) | 1,440 x 4,320 um, 6.22 mm2 |
| static IR drop | at most 2% (1.0% a level) | 0.074% | 0.327% |
| trigger latency | at most 32 cycles | 27 cycles (bench) | 27 cycles (bench) |
| throughput | 4 cycles a crossing | 4 cycles (bench) | 4 cycles (bench) |
| timing views | within 50 ps of the routed macro, slow, typical, fast | | 7.9 ps worst of 1,522 port figures (hand-off views) |
| two abutted copies | setup and hold on the neighbor bus, slow and fast | | +2.52 / +1.57 ns slow, +4.98 / +0.53 ns fast |
| scan | full scan, chains balanced, none mixing clocks | 8 chains of 541 to 542 | 8 chains of 2,525 to 2,530 on `clk`, 1 of 92 on `pclk` |
| DRC, LVS, router | clean | 0, pass, 0 | 0, pass, 0 (kit's extra rules: open, above) |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 27 of 30, 20 of 20 | 100%, 100%; 30 of 30, 20 of 20 |
| cells | about 128,000 placed | 26,637 | 16,403 own; 122,951 with four tiles (the plan, Size) |

Power at the bench's workload (typical corner): tile 48.1 mW, region
278.5 mW with its four tiles (245.8 mW).

## Hand-off

`make handoff` writes the hand-off files of the region to `build/handoff`
from its final database, with a `MANIFEST` of sizes, SHA-256 sums and the
commit. The integration notes in doc/ tell a chip team how to place and
connect the four copies.

| file | content | checked by |
|---|---|---|
| `rtu_region.gds` | layout with the tile and the memories merged | sign-off DRC and LVS (pass); kit's extra rules (open, above) |
| `rtu_region.lef` | pins, obstructions, supply pins on TopMetal1 | floorplan check of pin sides, facing neighbor pins and layers |
| `rtu_region_{slow,typ,fast}.lib` | timing views, one corner a session, sign-off RC | within 50 ps of the flat design (worst 7.9 ps) |
| `rtu_region_{slow,fast}.lib` | | two abutted copies, setup and hold met |
| `rtu_region.v`, `rtu_tile.v` | netlists with every cell on a signal net | flat timing |
| `*_{slow,fast}.spef` | parasitics of both levels, sign-off extraction | flat timing |
| `rtu_region_{func,shift}_{slow,typ,fast}.sdc` | constraints of each mode and corner with every figure written out | same endpoint slacks as the committed constraints and sign-off at that corner |

Not run for the release: the kit's antenna deck beyond the sign-off
command's own antenna check, a timing run of the chip with four copies
(only two are abutted), and gate-level simulation with delays.

## Use

The test command, which CI runs on every landing:

    make check

It lints both levels, runs the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the reference model's tests and
the two-copy simulation, builds both levels at full size to GDS with the
hand-off views, and checks the floorplan and scan chains, the memory input
registers, the constraints before routing, slack and routing after it, the
equivalence of each synthesized netlist with the RTL, and the project's own
checks. For release 1.1 it runs the same function checks on the patched
RTL and bench, builds the tower mask ECO through routing and hold repair,
checks its removed cells against the sign-off exceptions, its floorplan and
chains, its slack, routing, frozen and structure checks, and proves the
ECO's final netlist equal to the patched RTL. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds every result from the committed files, release
1.1's tower mask ECO included, signs off the tile, the region and the ECO
with `--record`, and runs the project's checks on release 1.0 and on the
ECO. `make release` then runs the three configurations with `--release`
against that record. `make all` builds without the sign-off runs. A stage reruns only when the content of its inputs
changes. Other targets, each with `LEVEL=rtu_tile` or `LEVEL=rtu_region`:
`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `eco`
(region), `extract`, `abstract` and `signoff-views` (tile), `timing`,
`picture`, `equivalence`, `scan-check`, `early`, and `check-floorplan`
(region). Without a level: `handoff`, `drc-extra` (about three hours),
`pin-table`, `readme-picture`, and for release 1.1 `tower-mask-source`,
`tower-mask` (the ECO to GDS), `tower-mask-handoff`,
`tower-mask-equivalence` and `tower-mask-checks`; with `LEVEL=rtu_region`
also `tower-mask-floorplan`, `tower-mask-scan-check`, `tower-mask-frozen`
and `tower-mask-frozen-check`. The project's own sign-off checks run with
`make -f signoff/checks.mk check-signoff-scripts`.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, Python 3 with
NumPy and KLayout's module, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
gives their versions and the step that each runs.

## Contents

| folder | content |
|---|---|
| doc/ | the plan (specification, floorplan, clocking, RTL freeze), the interface, the integration notes, the design review, the tile's budgets, the project's sign-off checks |
| rtl/ | SystemVerilog, one module per file; `PHI_ROWS` in `rtu_pkg` |
| tb/ | the self-checking testbench that the sign-off command runs |
| model/ | the bit-exact reference model |
| tests/ | lint, the two-copy, scan shift and four-state simulations, model tests, the floorplan check's failing cases, the landing checks |
| constraints/ | SDC for each level and mode, and the flow's own |
| flow/ | floorplan, pins, power grid, scan, clock tree, antenna, ECO, hand-off and checks of each level, the tower mask ECO |
| eco/ | the patches of release 1.1 to the RTL, model and bench |
| signoff/ | sign-off configurations, locked limits, open items, the project's own checks |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |
| tools/ | everything that names the tools |
