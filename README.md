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
and it meets the specification's 250 mW (246.2 mW, see Status). The
hand-offs of releases 1.3, 2.1 and 3.0 also carry the mends of the region
(COEF taps 2 and 3 a cycle late to the tiles, and the core reset seen by
the APB front end only through a synchronizer without reset), which
releases 1.0 to 1.2 lack. The history of each release, its hand-off files and the make targets
are in the [release notes](doc/release_notes.rst).

## Targets

The tile column holds for releases 1.0 to 1.3. Each figure names its run:
S is the sign-off command in `make signoff` on a clean checkout of
`57ac6ae` (recorded in `runs/signoff.csv`, excerpts in the sign-off run
record), F the project's flat check, V its views check, A its abutment
check, P the floorplan and chain check, and B the bench that the sign-off
command runs, all in the same run. Release 2.1 is held to the same
targets with `clk` at 6.25 ns, and its column gives the grade's tile, then
its region.

| target | specification | tile | region, release 1.3 | release 2.1: tile; region | release 3.0: tile; region |
|---|---|---|---|---|---|
| setup, slow corner, `func` and `shift` | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.154 ns (S) | +0.090 ns (S; the ECO's own goal of 0.100 ns is open) | +0.075 ns (pass-through bound), +0.221 ns registers; +0.155 ns (S) | +0.142 ns; +0.240 ns (S) |
| hold, fast corner | 50 ps uncertainty | +0.054 ns (S) | +0.077 ns (S) | +0.072 ns; +0.070 ns (S) | +0.075 ns; +0.061 ns, every corner and mode (S) |
| flat timing, both levels together, sign-off RC | setup and hold met | (in the region's check) | setup +0.089 ns slow, hold +0.077 ns fast (F) | setup +0.154 ns slow, hold +0.046 ns fast (F) | setup +0.238 ns slow, hold +0.031 ns fast (F) |
| insertion delay, skew | at most 5.1 ns and 0.7 ns, over every flop and memory | 1.21 ns, 0.137 ns, own tree (S) | 2.47 to 2.87 ns, 0.404 ns at slow (F) | 1.28 ns, 0.160 ns own tree; 2.24 to 2.56 ns, 0.321 ns at slow (F) | 1.80 to 1.86 ns, 0.060 ns own tree (flow); 2.54 to 2.75 ns, 0.216 ns at slow (F) |
| clock slew at typical | at most 150 ps | 97 ps (S) | 121 ps (S) | 102 ps; 93 ps (S) | 137 ps; 88 ps (S) |
| port budgets | as the locked limits | derived budgets met (S) | met (S) | tile budgets scaled to 6.25 ns, met; met (S) | met; met (S) |
| tile utilization | 62% | 61.7% at the floorplan, 66.7% placed, 68.7% routed (P; standard cells over the core, as defined in the plan, RTL freeze) | | 61.93% at the floorplan, 67.43% placed, 69.33% routed (P) | 61.98% at the floorplan, 66.67% placed, 69.92% routed, in 320 x 2,358.72 um (P) |
| channels between tiles | at most 40 um | | 40 um (P) | 40 um (P) | 40 um (P) |
| outline | under 7 mm2, 3:1 | 320 x 2,268 um, 725,760 um2 (S) | 1,440 x 4,320 um, 6.22 mm2 (S) | unchanged (S) | tile 320 x 2,358.72 um, 754,790 um2; region unchanged (S) |
| static IR drop | at most 2% (1.0% a level) | 0.074% (S) | 0.327% (S) | 0.073%; 0.350% (S) | 0.069%; 0.248% (S) |
| trigger latency | at most 32 cycles | 27 cycles (B) | 27 cycles (B) | 27 cycles (B) | 27 cycles (B) |
| throughput | 4 cycles a crossing | 4 cycles (B) | 4 cycles (B) | 4 cycles (B) | 4 cycles (B) |
| timing views | within 50 ps of the routed macro, slow, typical, fast | | 13.8, 8.0, 5.0 ps worst of 3,044 port figures, timed in OpenROAD; 14.1, 8.3, 4.5 ps with 150 ps on the inputs and 60 fF on the outputs (V) | 10.3, 6.6, 3.8 ps (V) | 13.7, 12.2, 12.7 ps; loaded 13.9, 11.0, 11.8 ps (V) |
| two abutted copies | setup and hold on the neighbor bus, slow and fast | | +2.52 / +1.56 ns slow, +4.98 / +0.53 ns fast (A) | +2.45 / +1.10 ns slow, +4.70 / +0.39 ns fast, at 6.25 ns (A) | +2.07 / +1.83 ns slow, +4.83 / +0.69 ns fast (A) |
| scan | full scan, chains balanced, none mixing clocks | 8 chains of 541 to 542 (P) | 8 chains of 2,546 to 2,551 on `clk`, 1 of 92 on `pclk` (P) | 8 chains of 541 to 542; 8 of 2,547 to 2,551 and 1 of 92 (P) | 8 chains of 542 to 543; 8 of 2,551 to 2,555 and 1 of 92 (P) |
| DRC, LVS, router | clean | 0, pass, 0 (S) | 0, pass, 0 (S; kit's whole deck open for memory pins and density, see Status) | 0, pass, 0; 0, pass, 0 (S) | 0, pass, 0; 0, pass, 0 (S) |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 27 of 30, 20 of 20 (S) | 100%, 100%; 29 of 30, 20 of 20 (S, patched RTL and bench) | 100%, 100%, 27 of 30, 20 of 20; 100%, 100%, 29 of 30, 20 of 20 (S) | 100%, 100%, 29 of 30, 20 of 20; 100%, 100%, 29 of 30, 20 of 20 (S) |
| cells | about 128,000 placed | 26,637 (S) | 18,133 own; 124,681 with four tiles (S) | 26,874; 18,060 own, 125,556 with four tiles (S) | 22,464 (size item); 7,049 own, buffers and ties aside (S) |

Power at the bench's workload (typical corner) is 48.1 mW in the tile and
279.9 mW in the region of release 1.3 with its four tiles (S), 51.4 mW
and 297.8 mW in release 2.1 at 160 MHz, against its goal of 310 mW (S),
and 39.4 mW and 246.2 mW in release 3.0, against the specification's
250 mW (S). With both clocks running and no lock the region of release
1.3 draws 137.8 mW and that of release 3.0 102.3 mW.
The region of each release, from its own sign-off run:

| figure | 1.0 | 1.1 | 1.2 | 1.3 | 2.0 | 2.1 | 3.0 |
|---|---|---|---|---|---|---|---|
| change | first release | tower mask ECO | timing ECO | lock phase ECO | 160 MHz grade | grade on 1.3 | low-power base, four banks |
| setup, slow corner | +0.212 ns | +0.021 ns | +0.180 ns | +0.090 ns | +0.255 ns | +0.155 ns | +0.240 ns |
| hold, fast corner | +0.033 ns | +0.033 ns | +0.077 ns | +0.077 ns | +0.030 ns | +0.070 ns | +0.061 ns |
| power (typical, bench workload) | 278.5 mW | 279.2 mW | 279.2 mW | 279.9 mW | 298.4 mW | 297.8 mW | 246.2 mW |
| `make signoff` | `286dc3d`, `57ac6ae` | `e8211bb`, `57ac6ae` | `62b6e9a`, `10e0316`, `57ac6ae` | `57ac6ae`, OPEN (ECO setup goal) | `d714a58`, OPEN | `57ac6ae` | `57ac6ae` |
| `make release` | with 1.1 and 1.2 | `af2995a` | `fabb5af`, `749a671`, `e8e995a` | not run since the mends | failed, open items | not run since the mends | not run since the mends |

## Status

`make signoff` on a clean checkout of `57ac6ae` (`build/` empty) rebuilt
every level, ECO and hand-off and gave **SIGNOFF PASS** with `--record`
for nine of the ten configurations: the tiles and regions of releases
1.0 to 1.2, all four tiles, and the regions of releases 2.1 and 3.0.
Every project check of every release passed in the same run, and the
record check passed for all ten. **Release 1.3's region is not signed
off**: it gave SIGNOFF OPEN, its only open item the ECO's own goal on
setup slack, +0.090 ns against 0.100 ns (the specification's setup is
met), which `signoff/pending` lists with its attempts. `make release` was
not run on this record. The sign-off run record gives the verdicts, and
the run record Core ready after the APB reset the mend, its test and the
runs.

Release 3.0 draws 246.2 mW at the workload against the specification's
250 mW (39.4 mW a tile against its share of 40.5 mW). Its filter history
is kept in four banks on a tile of 320 x 2,358.72 um, 90.72 um taller than
release 1.3's, and its region keeps release 1.3's outline, pins and
abstract but for one supply pin segment (below). The run record Low-power
base (release 3.0) gives both rounds, and the plan's section Release 3.0,
second round, the estimates and the tile trial.

Closed: every target of the specification above, at both levels, and the
acceptance run of two abutted copies through their views.

Open, and listed in `signoff/pending` where a check stands behind it:

- Release 1.3's region misses its ECO's own setup goal by 10 ps (+0.090
  against 0.100 ns at the slow corner). The limit is the APB read-back
  path through released cells, whose buf_1 drives 75 fF, and the sample
  input paths through the ECO's new cells, which stand where the released
  layout has room. Four attempts that missed stand in `signoff/pending`.

- Release 3.0's abstract differs from release 1.3's in one supply pin
  line: the segment of the west edge strip's VDD TopMetal1 strap beside
  the ring memories stands 100.8 um lower, with the ring band. The
  abstract check lists it as allowed, with its reason.
- Releases 1.0 to 1.2 carry the lock phase fault, the COEF tap fault and
  the unsynchronized core reset of the APB front end, as the errata in the
  release notes describe. They stay buildable and signed off as released,
  their crossing entries naming the reset fault as their reason.
- The kit's whole DRC deck, run outside the sign-off command, marks the
  memories' own Metal1 pins as off the 5 nm grid (12,288 places, drawn so
  in the kit's memory layout) and the density rules of a layout without
  fill (107 windows). On the GDS of releases 1.2, 2.0, and of 1.3, 2.1
  and 3.0 before the mends, it gives the same rules and no other (12,388
  to 12,396 markers). It was not run on the current hand-offs of releases
  1.3, 2.1 and 3.0. Fill is left to the chip.
- Releases 1.0 to 2.1 build the region against the tile's views with the
  flow's nominal RC, up to 0.22 ns optimistic through the tiles. Release
  3.0's flow estimates from the kit's extraction rules scaled as sign-off
  scales them; its slack after detailed routing lies within 96 ps of
  sign-off's on every class of path, and within 159 ps at global route.
- Hold margins at the fast corner are small: +0.054 ns in the tile,
  +0.077 ns in release 1.3's region, +0.070 ns in release 2.1's (+0.046 ns
  in the flat check), and +0.075 ns and +0.061 ns in release 3.0's tile and
  region (+0.031 ns in the flat check). Release 3.0's tile meets its 40.5
  mW share with 1.1 mW to spare and its region the 250 mW target with 3.8
  mW.
- Release 3.0's APB request reaches its synchronizer over a 2.5 ns path,
  within the crossing's 6.666 ns bound, so the interface note's window for
  it is -2.09 ns at the slow corner.
- The directed tests of the resets are zero-delay: they check the outcome
  that the interface gives for every phase of `rst_n` and every release of
  both resets, not the synchronizers' resolution, which no gate-level
  simulation with delays has shown.
- Power and IR drop are figures of one corner (typical) and one workload,
  with an ideal supply on every TopMetal1 strap.
- A stricter copy of the kit's antenna deck, which counts a layer only
  while a diffusion is joined up to it, finds no marker on the hand-off GDS
  of releases 1.0 to 1.3, 2.1 and 3.0, the mended ones included (`make
  antenna-strict`, run record Antennas with a stricter copy of the kit's
  deck). It runs outside CI; its case runs in CI.
- Not run: a timing run of the chip with four copies, and gate-level
  simulation with delays.

## Test

The test command, which CI runs on every landing:

    make check

It lints and simulates both levels and the patched RTL of releases 1.1,
1.3 and 3.0, runs release 3.0's differential simulation against release
1.3 and the directed tests of the COEF write, of a core reset during an
APB transfer and of a write across the release of both resets, builds
both levels, the three ECOs and both levels of the 160 MHz grade and of
release 3.0 at full size, checks each layout (the crossing check of every
region included) and proves each netlist equal to its RTL, and runs the
stricter antenna check's case. It ends with a line `N passed, N failed,
of 57 steps`, and passes only with every step passed. On a clean clone of
`57ac6ae` it passed all 57 steps in 45 minutes beside `make signoff`. It
was not timed on an otherwise idle machine. It writes 20 GB under
`build/`, and CI stops at once with less than 24 GB free there. `make signoff` rebuilds every
result from a clean checkout and signs it off with `--record`, and `make
release` then runs the configurations with `--release` against that
record, four at a time, the tiles first.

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
| eco/ | the patches of releases 1.1, 1.3 and 3.0 to the RTL, model and bench, and the COEF and reset mends of releases 1.3, 2.1 and 3.0 |
| signoff/ | sign-off configurations, locked limits, open items, the project's own checks |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |
| tools/ | everything that names the tools |
