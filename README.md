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
1.2 is the current hand-off at 150 MHz (6.666 ns). Release 2.0, a
160 MHz grade (6.25 ns) with release 1.1's function, is built and meets
its layout targets, but it is not signed off: its bench has open items
(see Status). The history of each release, its
hand-off files and the make targets are in the
[release notes](doc/release_notes.rst).

## Targets

The tile column holds for releases 1.0 to 1.2. Each figure names its run:
S is the sign-off command in the release run (`make signoff` on a clean
checkout of `10e0316`, which gave the same figures as the run on `62b6e9a`
recorded in `runs/signoff.csv`, excerpts in the sign-off run record), F the
project's flat check, V its views check, A its abutment check, P the
floorplan and chain check, and B the bench that the sign-off command runs,
all in the same run. Release 2.0 is held to the same targets with `clk` at
6.25 ns. Its column gives the grade's tile, then its region, from the
grade's sign-off run and checks recorded in the run record of the 160 MHz
grade (G), repeated by `make signoff` on a clean checkout of `d714a58`.

| target | specification | tile | region, release 1.2 | release 2.0: tile; region (not signed off) |
|---|---|---|---|---|
| setup, slow corner, `func` and `shift` | 6.666 ns, 200 ps uncertainty, 5% OCV | +0.154 ns (S) | +0.180 ns (S) | +0.075 ns (pass-through bound), +0.221 ns registers; +0.255 ns (G) |
| hold, fast corner | 50 ps uncertainty | +0.054 ns (S) | +0.077 ns (S) | +0.072 ns; +0.030 ns (G) |
| flat timing, both levels together, sign-off RC | setup and hold met | (in the region's check) | setup +0.178 ns slow, hold +0.077 ns fast (F) | setup +0.253 ns slow, hold +0.028 ns fast (G) |
| insertion delay, skew | at most 5.1 ns and 0.7 ns, over every flop and memory | 1.21 ns, 0.137 ns, own tree (S) | 2.46 to 2.87 ns, 0.402 ns at slow (F) | 1.28 ns, 0.160 ns own tree; 1.68 to 2.01 ns, 0.332 ns at slow, flat (G) |
| clock slew at typical | at most 150 ps | 97 ps (S) | 106 ps (S) | 102 ps; 90 ps (G) |
| port budgets | as the locked limits | derived budgets met (S) | met (S) | tile budgets scaled to 6.25 ns, met; met (G) |
| tile utilization | 62% | 61.7% at the floorplan, 66.7% placed, 68.7% routed (P; standard cells over the core, as defined in the plan, RTL freeze) | | 61.93% at the floorplan, 67.43% placed, 69.33% routed (G) |
| channels between tiles | at most 40 um | | 40 um (P) | 40 um (G) |
| outline | under 7 mm2, 3:1 | 320 x 2,268 um, 725,760 um2 (S) | 1,440 x 4,320 um, 6.22 mm2 (S) | unchanged (G) |
| static IR drop | at most 2% (1.0% a level) | 0.074% (S) | 0.327% (S) | 0.073%; 0.350% (G) |
| trigger latency | at most 32 cycles | 27 cycles (B) | 27 cycles (B) | 27 cycles (G, bench) |
| throughput | 4 cycles a crossing | 4 cycles (B) | 4 cycles (B) | 4 cycles (G, bench) |
| timing views | within 50 ps of the routed macro, slow, typical, fast | | 13.4, 7.9, 5.0 ps worst of 3,044 port figures, timed in OpenROAD; 13.6, 8.2, 4.6 ps with 150 ps on the inputs and 60 fF on the outputs (V) | 8.1, 8.4, 7.3 ps; 8.3, 8.1, 6.9 ps loaded (G) |
| two abutted copies | setup and hold on the neighbor bus, slow and fast | | +2.52 / +1.56 ns slow, +4.98 / +0.53 ns fast (A) | +2.10 / +1.33 ns slow, +4.59 / +0.46 ns fast, at 6.25 ns (G) |
| scan | full scan, chains balanced, none mixing clocks | 8 chains of 541 to 542 (P) | 8 chains of 2,545 to 2,550 on `clk`, 1 of 92 on `pclk` (P) | 8 chains of 541 to 542; 8 of 2,545 to 2,550 and 1 of 92 (G) |
| DRC, LVS, router | clean | 0, pass, 0 (S) | 0, pass, 0 (S; kit's whole deck open for memory pins and density, see Status) | 0, pass, 0; 0, pass, 0 (G) |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 27 of 30, 20 of 20 (S) | 100%, 100%; 30 of 30, 20 of 20 (S, patched RTL and bench) | not judged: both stop at a failing bench run (open, see Status) |
| cells | about 128,000 placed | 26,637 (S) | 17,946 own; 124,494 with four tiles (S) | 26,874; 17,368 own, 124,864 with four tiles (G) |

Power at the bench's workload (typical corner) is 48.1 mW in the tile and
279.2 mW in the region with its four tiles (S), and 51.5 mW and 298.4 mW
in release 2.0 at 160 MHz, against its goal of 310 mW (G). The region of
each release, from its own sign-off run:

| figure | release 1.0 | release 1.1 | release 1.2 | release 2.0 |
|---|---|---|---|---|
| change | first release | tower mask ECO | timing ECO | 160 MHz grade |
| setup, slow corner | +0.212 ns | +0.021 ns | +0.180 ns | +0.255 ns |
| hold, fast corner | +0.033 ns | +0.033 ns | +0.077 ns | +0.030 ns |
| clock slew at typical | 93 ps | 106 ps | 106 ps | 90 ps |
| power (typical, bench workload) | 278.5 mW | 279.2 mW | 279.2 mW | 298.4 mW at 160 MHz |
| static IR drop | 0.327% | 0.327% | 0.327% | 0.350% |
| `make signoff`, clean checkout | `286dc3d` | `e8211bb` | `62b6e9a`, again `10e0316` | `d714a58`, SIGNOFF OPEN |
| `make release` | with releases 1.1 and 1.2 | `af2995a` | `fabb5af`, `749a671`, `e8e995a` | `e8e995a`: fails on the open items |

## Status

Release 1.2 is signed off. The sign-off command gave **SIGNOFF PASS** for
the tile, region 1.0 and both ECOs with `--record` in `make signoff` on a
clean checkout of `10e0316`, where every project check of the three
releases passed, and with `--release` in `make release` on `749a671`, with
nothing open. `make signoff` on a clean checkout of `d714a58` (105
minutes) gave the same four verdicts with the recorded figures unchanged,
SIGNOFF OPEN for the grade's two configurations, whose figures it recorded
on `e8e995a`, and passed every project check of releases 1.0 to 1.2 and of
the grade. `make release` on `e8e995a` (65 minutes) gave SIGNOFF PASS with
`--release` for the four 150 MHz configurations (29, 31, 32 and 32 checks
passed) and SIGNOFF FAIL for the grade's two, whose open items a release
may not carry.

Closed: every target of the specification above, at both levels, and the
acceptance run of two abutted copies through their views.

Open, and listed in `signoff/pending` where a check stands behind it:

- The window comparator's lock fault, which the grade's bench found (see
  release 2.0 below), is in the RTL of releases 1.0 to 1.2 too. Their
  benches pass, because no run's data at 6.666 ns exposes it.
- The kit's whole DRC deck, run outside the sign-off command, marks the
  memories' own Metal1 pins as off the 5 nm grid (12,288 places, drawn so
  in the kit's memory layout) and the density rules of a layout without
  fill (107 windows). On release 1.2's GDS it gives the same rules (12,393
  markers, 105 density windows and totals), and on the grade's too (12,396
  markers). Fill is left to the chip.
- The region is built against the tile's views with the flow's nominal RC,
  up to 0.22 ns optimistic through the tiles. Its sign-off, the flat check
  and the hand-off views use the sign-off extraction, and pass.
- Hold margins at the fast corner are small: +0.054 ns in the tile and
  +0.077 ns in the region.
- Power and IR drop are figures of one corner (typical) and one workload,
  with an ideal supply on every TopMetal1 strap.
- Not run: the kit's antenna deck beyond the sign-off command's own check,
  a timing run of the chip with four copies, and gate-level simulation with
  delays.

**Release 2.0 is not signed off.** Both levels of the grade meet every
timing, layout and power target above at 6.25 ns, and the project's checks
pass, but the sign-off command ends with SIGNOFF OPEN for `rtu_tile_160`
and `rtu_region_160`, so `make release` fails on them. Open:

- The window comparator's lock fault. `rtu_window_cmp` keeps the
  first-beat markers that the free-running beat count makes before a
  lock, so for the first crossing of a lock taken off that phase it ORs a
  window's thresholds and masks with those of the window Q rows away. The
  grade's bench exposes it (tile `workload` seed 1, hit bits lost at
  lock-relative cycle 28). The fault is in the RTL of every release and
  stays unexposed by the 150 MHz benches. The grade keeps release 1.1's
  function cycle for cycle, so it is not mended here.
- A bench fault at 6.25 ns: the reset test's core reset pulse is 60 clk
  periods, too short at the faster clock for the pclk transfers that it
  expects refused (region `resets` seed 7). The bench is locked.
- Coverage, mutants and gate-level simulation of both grade levels stop at
  these runs, so they give no figure.
- The grade's hand-off LEF equals release 1.2's in outline, pins,
  obstructions, layers and supply pins, but not byte for byte: the
  antenna figures of 750 pins come from the grade's own port wiring.

## Test

The test command, which CI runs on every landing:

    make check

It lints and simulates both levels, builds them, both ECOs and both levels
of the 160 MHz grade at full size, checks each layout and proves each
netlist equal to its RTL. It ends with a line `N passed, N failed, of 33
steps`, and passes only with every step passed. On a clean clone of
`77d0e87` it took 26 minutes, with the grade's steps beside the others.
It writes 12 GB under `build/`, and CI stops at once with less than 16 GB
free there.
`make signoff` rebuilds every result from a clean checkout and signs it off
with `--record`, and `make release` then runs the configurations with
`--release` against that record.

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
| flow/ | floorplan, pins, power grid, scan, clock tree, antenna, ECO, hand-off and checks of each level, the tower mask and timing ECOs |
| eco/ | the patches of release 1.1 to the RTL, model and bench |
| signoff/ | sign-off configurations, locked limits, open items, the project's own checks |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |
| tools/ | everything that names the tools |
