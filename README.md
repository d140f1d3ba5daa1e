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

## Release 1.2

Release 1.2 adds timing margin to release 1.1 and changes no function. It
is a timing ECO on release 1.1's final database that adds 16 buffers
beside weak drivers of long nets on the TMASK read-back, the scan outputs
and the memory reads, and 59 delay cells in front of memory inputs. No
released cell is removed, moved or resized, the netlist is proved equal
to release 1.1's patched RTL, and the abstract equals release 1.1's byte
for byte. The views are in `build/handoff_timing_eco` (`make
timing-eco-handoff`).

`make signoff` on a clean checkout of commit `62b6e9a` rebuilt the tile,
region 1.0, the tower mask ECO and the timing ECO, and the sign-off
command gave **SIGNOFF PASS** for all four with `--record`: `rtu_tile`
(28 passed), `rtu_region` (30), `rtu_region_tower_mask` (31) and
`rtu_region_timing_eco` (31, its `[frozen]` table and goals included).
The project's checks of all three releases passed in the same run, and
every hand-off manifest names `62b6e9a`. The record is committed in
`fabb5af`, and `make release` on that commit ran the four configurations
with `--release` against it: SIGNOFF PASS for all four, with nothing open.
After the views check gained its loaded point, `make signoff` ran again on
a clean checkout of `10e0316` (72 minutes): SIGNOFF PASS for all four, the
same recorded figures, and every project check of the three releases
passed. In that checkout, brought to `749a671` (new bench cases only, and
the tower mask source made again), `make release` gave SIGNOFF PASS with
`--release` for all four (29, 31, 32 and 32 passed) in 44 minutes, with
nothing open.

<img src="doc/images/rtu_region_timing_eco.png" alt="cells of the timing ECO" width="160">

The picture shows the ECO's 75 cells in red: delay cells at the memories'
inputs in the north and south bands, and buffers beside the read
multiplexers and scan flops (`make timing-eco-picture`).

| figure | release 1.1 | release 1.2 | goal |
|---|---|---|---|
| setup, sign-off, slow (func / shift) | +0.021 / +0.021 ns | +0.180 / +0.267 ns | at least +0.100 ns |
| hold, sign-off, fast (func / shift) | +0.033 / +0.033 ns | +0.077 / +0.077 ns | at least +0.050 ns |
| setup, flat check, slow (func / shift) | +0.0015 / +0.019 ns | +0.178 / +0.266 ns | at least +0.100 ns |
| hold, flat check, fast | +0.033 ns | +0.077 ns | at least +0.050 ns |
| clock latency, skew (sign-off); flat skew at slow | 2.635 ns, 0.313 ns; 0.402 ns | 2.635 ns, 0.313 ns; 0.402 ns | at most 5.1 and 0.7 ns |
| clock slew at typical | 105.7 ps | 105.7 ps | at most 150 ps |
| power (typical, bench workload) | 279.2 mW | 279.2 mW | at most 282 mW |
| static IR drop | 0.327% | 0.327% | at most 1.0% |
| cells added, removed, moved, resized | 1,511, 45, 0, 0 | 75, 0, 0, 0 | at most 150, 0, 0, 0 |
| views against the flat design in OpenROAD (slow, typ, fast) | 13.3, 7.8, 5.0 ps; loaded 13.6, 8.1, 4.6 ps | 13.4, 7.9, 5.0 ps; loaded 13.6, 8.2, 4.6 ps | at most 50 ps |
| two abutted copies, slow and fast (setup / hold) | +2.517 / +1.562, +4.976 / +0.526 ns | +2.517 / +1.562, +4.976 / +0.526 ns | met |

The worst setup path of release 1.2 is the core reset into tile 3
(+0.180 ns at sign-off, and +0.178 ns into its window gates in the flat
check), which the ECO does not touch. The worst hold
paths still end on memory inputs, now at +0.077 ns. The diagnosis, the
estimate against the result and the runs are in the ECO's record in runs/.
The views check and the abutment check now time in OpenROAD, the timer of
sign-off, where the place and route tool's timer was seen to be up to
203 ps off at the ports (the views record in runs/).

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
figure rests on the routed layout. Release 1.2 restores the margin (above).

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
  DRC with the extra rules passed (the DRC run record in runs/). On
  release 1.2's GDS the deck gives the same rules (12,393 markers, 105
  density windows and totals), and nothing else.
- The region is built against the tile's views with the flow's nominal RC,
  which are up to 0.22 ns optimistic through the tiles. Its sign-off, the
  flat check and the hand-off views use the sign-off extraction, and pass.
- Hold margins at the fast corner are thin: +0.033 ns in the region after
  its hold ECO and +0.054 ns in the tile.
- Power and IR drop are figures of one corner (typical) and one workload,
  with an ideal supply on every TopMetal1 strap.

## Targets

The tile is that of every release, and the region column gives release
1.2. Each figure names its run: S is the sign-off command in the release
run (`make signoff` on a clean checkout of `10e0316`, which gave the same
figures as the run on `62b6e9a` recorded in `runs/signoff.csv`, excerpts
in the sign-off run record), F the project's
flat check, V its views check, A its abutment check, P the floorplan and
chain check, and B the bench that the sign-off command runs, all in the
same run.

| target | specification | tile | region, release 1.2 |
|---|---|---|---|
| setup, slow corner, `func` and `shift` | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.154 ns (S) | +0.180 ns (S) |
| hold, fast corner | 50 ps uncertainty | +0.054 ns (S) | +0.077 ns (S) |
| flat timing, both levels together, sign-off RC | setup and hold met | (in the region's check) | setup +0.178 ns slow, hold +0.077 ns fast (F) |
| insertion delay, skew | at most 5.1 ns and 0.7 ns, over every flop and memory | 1.21 ns, 0.137 ns, own tree (S) | 2.46 to 2.87 ns, 0.402 ns at slow (F) |
| clock slew at typical | at most 150 ps | 97 ps (S) | 106 ps (S) |
| port budgets | as the locked limits | derived budgets met (S) | met (S) |
| tile utilization | 62% | 61.7% at the floorplan, 66.7% placed, 68.7% routed (P; standard cells over the core, as defined in the plan, RTL freeze) | |
| channels between tiles | at most 40 um | | 40 um (P) |
| outline | under 7 mm2, 3:1 | 320 x 2,268 um, 725,760 um2 (S) | 1,440 x 4,320 um, 6.22 mm2 (S) |
| static IR drop | at most 2% (1.0% a level) | 0.074% (S) | 0.327% (S) |
| trigger latency | at most 32 cycles | 27 cycles (B) | 27 cycles (B) |
| throughput | 4 cycles a crossing | 4 cycles (B) | 4 cycles (B) |
| timing views | within 50 ps of the routed macro, slow, typical, fast | | 13.4, 7.9, 5.0 ps worst of 3,044 port figures, timed in OpenROAD; 13.6, 8.2, 4.6 ps with 150 ps on the inputs and 60 fF on the outputs (V) |
| two abutted copies | setup and hold on the neighbor bus, slow and fast | | +2.52 / +1.56 ns slow, +4.98 / +0.53 ns fast (A) |
| scan | full scan, chains balanced, none mixing clocks | 8 chains of 541 to 542 (P) | 8 chains of 2,545 to 2,550 on `clk`, 1 of 92 on `pclk` (P) |
| DRC, LVS, router | clean | 0, pass, 0 (S) | 0, pass, 0 (S; kit's whole deck: open, memory pins and density, see release 1.0) |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 27 of 30, 20 of 20 (S) | 100%, 100%; 30 of 30, 20 of 20 (S, patched RTL and bench) |
| cells | about 128,000 placed | 26,637 (S) | 17,946 own; 124,494 with four tiles (S) |

Power at the bench's workload (typical corner): tile 48.1 mW, region
279.2 mW with its four tiles (S). Release 1.0's own figures are in its
section above and in the sign-off run record.

## Hand-off

`make handoff` writes the hand-off files of release 1.0 to `build/handoff`
from its final database, with a `MANIFEST` of sizes, SHA-256 sums and the
commit; `make tower-mask-handoff` and `make timing-eco-handoff` write
those of releases 1.1 and 1.2 the same way. The table below holds for each
release. The integration notes in doc/ tell a chip team how to place and
connect the four copies.

| file | content | checked by |
|---|---|---|
| `rtu_region.gds` | layout with the tile and the memories merged | sign-off DRC and LVS (pass); kit's extra rules (open, above) |
| `rtu_region.lef` | pins, obstructions, supply pins on TopMetal1 | floorplan check of pin sides, facing neighbor pins and layers |
| `rtu_region_{slow,typ,fast}.lib` | timing views, one corner a session, sign-off RC | within 50 ps of the flat design's port timing in OpenROAD, at the constraints' point and loaded (worst 10.4 ps; release 1.2: 13.6 ps) |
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
ECO's final netlist equal to the patched RTL. For release 1.2 it builds
the timing ECO through routing, checks its slack, routing, frozen and
structure checks, and proves its netlist equal to release 1.1's patched
RTL. The benches run beside the layout steps, and their output follows at
the end. It ends with a line `N passed, N failed, of 25 steps`, and passes
only with every step passed. On a clean clone of `4ec4b64` it took 26
minutes and wrote 8.3 GB under `build/`; CI stops at once with less than
12 GB free there.

`make signoff` rebuilds every result from the committed files, release
1.1's tower mask ECO and release 1.2's timing ECO included, writes the
hand-off of each release and checks that every manifest names the clean
commit checked out, signs off the tile, the region and both ECOs with
`--record`, and runs the project's checks on releases 1.0, 1.1 and 1.2.
`make release` then runs the four configurations with `--release` against
that record. `make all` builds without the sign-off runs. A stage reruns only when the content of its inputs
changes. Other targets, each with `LEVEL=rtu_tile` or `LEVEL=rtu_region`:
`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `eco`
(region), `extract`, `abstract` and `signoff-views` (tile), `timing`,
`picture`, `equivalence`, `scan-check`, `early`, and `check-floorplan`
(region). Without a level: `handoff`, `drc-extra` and `drc-extra-timing-eco`
(the kit's whole deck on release 1.0's or 1.2's GDS, about three hours),
`pin-table`, `readme-picture`, and for release 1.1 `tower-mask-source`,
`tower-mask` (the ECO to GDS), `tower-mask-handoff`,
`tower-mask-equivalence` and `tower-mask-checks`, and for release 1.2
`timing-eco` (the ECO to GDS), `timing-eco-handoff`,
`timing-eco-equivalence`, `timing-eco-checks` and `timing-eco-picture`;
with `LEVEL=rtu_region` also `tower-mask-floorplan`,
`tower-mask-scan-check`, `tower-mask-frozen`, `tower-mask-frozen-check`,
`timing-eco-floorplan`, `timing-eco-scan-check` and
`timing-eco-diagnosis`. The project's own sign-off checks run with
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
| flow/ | floorplan, pins, power grid, scan, clock tree, antenna, ECO, hand-off and checks of each level, the tower mask and timing ECOs |
| eco/ | the patches of release 1.1 to the RTL, model and bench |
| signoff/ | sign-off configurations, locked limits, open items, the project's own checks |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |
| tools/ | everything that names the tools |
