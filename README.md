# Region trigger unit

The region trigger unit (RTU) is a calorimeter trigger hard macro in IHP
SG13G2. One copy filters the towers of 8 eta columns by 16 phi rows, sums
every 4x4 window, reports the windows that pass their L0 or L1 threshold
and are local maxima, and reads out a kept crossing for each L1 accept. The
top level `rtu_region` holds four instances of one hardened tile
(`rtu_tile`) and twelve 256x64 SRAMs in an outline of 1,440 x 4,320 um, and
the chip abuts four copies along eta.

<img src="doc/images/rtu_region.png" alt="rtu_region layout, release 1.0" width="160">

The picture is release 1.0's final layout (`make readme-picture`). Release
1.3 is the current hand-off at 150 MHz (6.666 ns). It mends a fault of the
lock in releases 1.0 to 1.2, for which the release notes give an erratum.
Release 2.1 is the 160 MHz grade (6.25 ns) with release 1.3's function,
and it supersedes release 2.0, which was not signed off. Release 3.0 is the
150 MHz block laid out again from release 1.3's function with the filter
history in four banks and clock gates added for power, on a taller tile,
and it meets the specification's 250 mW (246.8 mW, see Status). The history of each release, its
hand-off files and the make targets are in the
[release notes](doc/release_notes.rst).

## Targets

The tile column holds for releases 1.0 to 1.3. Each figure names its run:
S is the sign-off command in the release run (`make signoff` on a clean
checkout of `0e9c353`, recorded in `runs/signoff.csv`, excerpts in the
sign-off run record), F the project's flat check, V its views check, A its
abutment check, P the floorplan and chain check, and B the bench that the
sign-off command runs, all in the same run. Release 2.1 is held to the
same targets with `clk` at 6.25 ns, and its column gives the grade's tile,
then its region. Release 3.0's column comes from the sign-off runs of `make signoff` on a clean checkout of
`20452e4` (record `f75e452`), and from the project's checks in the same run.

| target | specification | tile | region, release 1.3 | release 2.1: tile; region | release 3.0: tile; region |
|---|---|---|---|---|---|
| setup, slow corner, `func` and `shift` | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.154 ns (S) | +0.184 ns (S) | +0.075 ns (pass-through bound), +0.221 ns registers; +0.239 ns (S) | +0.142 ns; +0.528 ns (S) |
| hold, fast corner | 50 ps uncertainty | +0.054 ns (S) | +0.075 ns (S) | +0.072 ns; +0.037 ns (S) | +0.075 ns; +0.060 ns, every corner and mode (S) |
| flat timing, both levels together, sign-off RC | setup and hold met | (in the region's check) | setup +0.182 ns slow, hold +0.077 ns fast (F) | setup +0.238 ns slow, hold +0.037 ns fast (F) | setup +0.260 ns slow, hold +0.060 ns fast (F) |
| insertion delay, skew | at most 5.1 ns and 0.7 ns, over every flop and memory | 1.21 ns, 0.137 ns, own tree (S) | 2.47 to 2.87 ns, 0.402 ns at slow (F) | 1.28 ns, 0.160 ns own tree; 1.84 to 2.18 ns, 0.341 ns at slow (F) | 1.80 to 1.86 ns, 0.060 ns own tree (flow); 2.09 to 2.37 ns, 0.276 ns at slow (F) |
| clock slew at typical | at most 150 ps | 97 ps (S) | 107 ps (S) | 102 ps; 129 ps (S) | 137 ps; 101 ps (S) |
| port budgets | as the locked limits | derived budgets met (S) | met (S) | tile budgets scaled to 6.25 ns, met; met (S) | met; met (S) |
| tile utilization | 62% | 61.7% at the floorplan, 66.7% placed, 68.7% routed (P; standard cells over the core, as defined in the plan, RTL freeze) | | 61.93% at the floorplan, 67.43% placed, 69.33% routed (P) | 61.98% at the floorplan, 66.67% placed, 69.92% routed, in 320 x 2,358.72 um (P) |
| channels between tiles | at most 40 um | | 40 um (P) | 40 um (P) | 40 um (P) |
| outline | under 7 mm2, 3:1 | 320 x 2,268 um, 725,760 um2 (S) | 1,440 x 4,320 um, 6.22 mm2 (S) | unchanged (S) | tile 320 x 2,358.72 um, 754,790 um2; region unchanged (S) |
| static IR drop | at most 2% (1.0% a level) | 0.074% (S) | 0.327% (S) | 0.073%; 0.350% (S) | 0.069%; 0.248% (S) |
| trigger latency | at most 32 cycles | 27 cycles (B) | 27 cycles (B) | 27 cycles (B) | 27 cycles (B) |
| throughput | 4 cycles a crossing | 4 cycles (B) | 4 cycles (B) | 4 cycles (B) | 4 cycles (B) |
| timing views | within 50 ps of the routed macro, slow, typical, fast | | 13.4, 7.9, 5.0 ps worst of 3,044 port figures, timed in OpenROAD; 13.7, 8.2, 4.6 ps with 150 ps on the inputs and 60 fF on the outputs (V) | 30.4, 18.6, 13.6 ps (V) | 12.7, 6.7, 5.1 ps; loaded 11.0, 6.8, 5.1 ps (V) |
| two abutted copies | setup and hold on the neighbor bus, slow and fast | | +2.52 / +1.56 ns slow, +4.98 / +0.53 ns fast (A) | +2.47 / +1.12 ns slow, +4.71 / +0.40 ns fast, at 6.25 ns (A) | +1.88 / +1.95 ns slow, +4.73 / +0.69 ns fast (A) |
| scan | full scan, chains balanced, none mixing clocks | 8 chains of 541 to 542 (P) | 8 chains of 2,546 to 2,550 on `clk`, 1 of 92 on `pclk` (P) | 8 chains of 541 to 542; 8 of 2,546 to 2,550 and 1 of 92 (P) | 8 chains of 542 to 543; 8 of 2,550 to 2,554 and 1 of 92 (P) |
| DRC, LVS, router | clean | 0, pass, 0 (S) | 0, pass, 0 (S; kit's whole deck open for memory pins and density, see Status) | 0, pass, 0; 0, pass, 0 (S) | 0, pass, 0; 0, pass, 0 (S) |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 27 of 30, 20 of 20 (S) | 100%, 100%; 29 of 30, 20 of 20 (S, patched RTL and bench) | 100%, 100%, 27 of 30, 20 of 20; 100%, 100%, 29 of 30, 20 of 20 (S) | 100%, 100%, 29 of 30, 20 of 20; 100%, 100%, 29 of 30, 20 of 20 (S) |
| cells | about 128,000 placed | 26,637 (S) | 18,016 own; 124,564 with four tiles (S) | 26,874; 17,887 own, 125,383 with four tiles (S) | 22,464 (size item); 7,014 own, buffers and ties aside (S) |

Power at the bench's workload (typical corner) is 48.1 mW in the tile and
279.5 mW in the region of release 1.3 with its four tiles (S), 51.4 mW
and 298.9 mW in release 2.1 at 160 MHz, against its goal of 310 mW (S),
and 39.4 mW and 246.8 mW in release 3.0, against the specification's
250 mW (S). With both clocks running and no lock the region of release
1.3 draws 137.6 mW and that of release 3.0 103.1 mW.
The region of each release, from its own sign-off run:

| figure | 1.0 | 1.1 | 1.2 | 1.3 | 2.0 | 2.1 | 3.0 |
|---|---|---|---|---|---|---|---|
| change | first release | tower mask ECO | timing ECO | lock phase ECO | 160 MHz grade | grade on 1.3 | low-power base, four banks |
| setup, slow corner | +0.212 ns | +0.021 ns | +0.180 ns | +0.184 ns | +0.255 ns | +0.239 ns | +0.528 ns |
| hold, fast corner | +0.033 ns | +0.033 ns | +0.077 ns | +0.075 ns | +0.030 ns | +0.037 ns | +0.060 ns |
| power (typical, bench workload) | 278.5 mW | 279.2 mW | 279.2 mW | 279.5 mW | 298.4 mW | 298.9 mW | 246.8 mW |
| `make signoff`, clean checkout | `286dc3d` | `e8211bb` | `62b6e9a`, `10e0316` | `0e9c353` | `d714a58`, OPEN | `0e9c353` | `20452e4` |
| `make release` | with 1.1 and 1.2 | `af2995a` | `fabb5af`, `749a671`, `e8e995a` | `1e6da86` | failed, open items | `1e6da86` | `f75e452` |

## Status

Releases 1.3, 2.1 and 3.0 are signed off. `make signoff` on a clean
checkout of `20452e4` (196 minutes) rebuilt every level, the three
ECOs, both levels of the grade and both levels of release 3.0, and the
sign-off command gave **SIGNOFF PASS** with `--record` for all ten
configurations: the tile and the region of releases 1.0 to 1.2 with their
recorded figures unchanged (but for 0.12 mW less power in their regions,
which their runs already gave before), release 1.3's and release 2.1's
tile and region, and release 3.0's tile and region. Every project check of
every release passed in the same run. `make release` on the record's commit `f75e452` (96 minutes, in the same checkout, beside the end of `make signoff`) gave SIGNOFF PASS with `--release` for all ten (29, 31, 32, 32, 29, 32, 29, 31, 29 and 31 checks passed), with nothing open.

Release 3.0 draws 246.8 mW at the workload against the specification's
250 mW (39.4 mW a tile against its share of 40.5 mW). Its filter history
is kept in four banks on a tile of 320 x 2,358.72 um, 90.72 um taller than
release 1.3's, and its region keeps release 1.3's outline, pins and
abstract but for one supply pin segment (below). The run record Low-power
base (release 3.0) gives both rounds, and the plan's section Release 3.0,
second round, the estimates and the tile trial.

Closed: every target of the specification above, at both levels, and the
acceptance run of two abutted copies through their views.

Open, and listed in `signoff/pending` where a check stands behind it:

- Release 3.0's abstract differs from release 1.3's in one supply pin
  line: the segment of the west edge strip's VDD TopMetal1 strap beside
  the ring memories stands 100.8 um lower, with the ring band. The
  abstract check lists it as allowed, with its reason.
- Releases 1.0 to 1.2 carry the lock phase fault, as the erratum in the
  release notes describes. They stay buildable and signed off as released.
- The kit's whole DRC deck, run outside the sign-off command, marks the
  memories' own Metal1 pins as off the 5 nm grid (12,288 places, drawn so
  in the kit's memory layout) and the density rules of a layout without
  fill (107 windows). On the GDS of releases 1.2, 1.3, 2.0, 2.1 and 3.0 it
  gives the same rules and no other (12,388 to 12,396 markers). Fill is
  left to the chip.
- Releases 1.0 to 2.1 build the region against the tile's views with the
  flow's nominal RC, up to 0.22 ns optimistic through the tiles. Release
  3.0's flow estimates from the kit's extraction rules scaled as sign-off
  scales them; its slack after detailed routing lies within 96 ps of
  sign-off's on every class of path, and within 159 ps at global route.
- Hold margins at the fast corner are small: +0.054 ns in the tile,
  +0.075 ns in release 1.3's region, +0.037 ns in release 2.1's, and
  +0.075 ns and +0.060 ns in release 3.0's tile and region. Release 3.0's
  tile meets its 40.5 mW share with 1.1 mW to spare and its region the
  250 mW target with 3.2 mW.
- Release 2.1's clock tree misses its own slew aim of 0.15 ns in the flow,
  and its views differ from the flat design by up to 30.4 ps (8.1 ps in
  release 2.0), within the 50 ps bound.
- Power and IR drop are figures of one corner (typical) and one workload,
  with an ideal supply on every TopMetal1 strap.
- A stricter copy of the kit's antenna deck, which counts a layer only
  while a diffusion is joined up to it, finds no marker on the hand-off GDS
  of releases 1.0 to 1.3, 2.1 and 3.0 (`make antenna-strict`, run record
  Antennas with a stricter copy of the kit's deck). It runs outside CI;
  its case runs in CI.
- Not run: a timing run of the chip with four copies, and gate-level
  simulation with delays.

## Test

The test command, which CI runs on every landing:

    make check

It lints and simulates both levels and the patched RTL of releases 1.1,
1.3 and 3.0, runs release 3.0's differential simulation against release
1.3, builds both levels, the three ECOs and both levels of the 160 MHz
grade and of release 3.0 at full size, checks each layout and proves each
netlist equal to its RTL, and runs the stricter antenna check's case. It
ends with a line `N passed, N failed, of 54 steps`, and passes only with
every step passed. On a clean clone of `741c85c` it took 46 minutes
beside two runs of the kit's DRC deck (64 minutes for `a14b046` beside
three of them and one of the antenna deck). Its groups run side by side,
and in the run of `741c85c` their steps took 45 minutes for the benches
(bench, coverage and mutants of five configurations, the differential
simulation and the two RTL checks of release 3.0), 36 minutes for the
other steps (lint, the layouts at full size, releases 1.1 and 1.2), 17 minutes for the 160 MHz
grade, 18 minutes for release 3.0's layouts and 7 minutes for release
1.3's. It was not timed on an otherwise idle machine. It writes 19 GB
under `build/`, and CI stops at once with less than 24 GB free there.
`make signoff` rebuilds every result from a clean checkout and signs it off
with `--record`, and `make release` then runs the configurations with
`--release` against that record, four at a time, the tiles first.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, Python 3 with
NumPy and KLayout's module, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
gives their versions and the step that each runs.

## Contents

| folder | content |
|---|---|
| doc/ | the plan (specification, floorplan, clocking, RTL freeze), the interface, the integration notes, the release notes, the design review, the tile's budgets, the project's sign-off checks |
| rtl/ | SystemVerilog, one module per file; `PHI_ROWS` in `rtu_pkg` |
| tb/ | the self-checking testbench that the sign-off command runs |
| model/ | the bit-exact reference model |
| tests/ | lint, the two-copy, scan shift and four-state simulations, model tests, the floorplan check's failing cases, the landing checks |
| designs/ | the top, sources, clocks and bench of each level |
| constraints/ | SDC for each level and mode, and the flow's own |
| flow/ | floorplan, pins, power grid, scan, clock tree, antenna, ECO, hand-off and checks of each level, the tower mask, timing and lock phase ECOs, the 160 MHz grade, release 3.0 |
| eco/ | the patches of releases 1.1, 1.3 and 3.0 to the RTL, model and bench |
| signoff/ | sign-off configurations, locked limits, open items, the project's own checks |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |
| tools/ | everything that names the tools |
