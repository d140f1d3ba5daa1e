Sign-off
========

The record holds releases 1.3, 2.1 and 3.0 with the COEF and reset mends
and the core ready mend. ``make signoff`` on a clean checkout of commit
``57ac6ae`` (``build/`` empty) rebuilt every level, ECO, the grade and
release 3.0, wrote every hand-off (``make handoff-commit`` found each
manifest naming ``57ac6ae``) and ran ``signoff run ... --record`` on the ten
configurations, three at a time, the tiles first, in 199 minutes beside a
CI run and the stricter antenna check:

::

  rtu_tile: SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  rtu_region: SIGNOFF PASS rtu_region: 30 passed; not applicable: frozen, rebuilt, faults, record
  rtu_region_tower_mask: SIGNOFF PASS rtu_region_tower_mask: 31 passed; not applicable: rebuilt, faults, record
  rtu_region_timing_eco: SIGNOFF PASS rtu_region_timing_eco: 31 passed; not applicable: rebuilt, faults, record
  rtu_tile_lock_phase: SIGNOFF PASS rtu_tile_lock_phase: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  rtu_region_lock_phase: SIGNOFF OPEN rtu_region_lock_phase (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
  rtu_tile_160: SIGNOFF PASS rtu_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  rtu_region_160: SIGNOFF PASS rtu_region_160: 30 passed; not applicable: frozen, rebuilt, faults, record
  rtu_tile_lp: SIGNOFF PASS rtu_tile_lp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  rtu_region_lp: SIGNOFF PASS rtu_region_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
  RECORD PASS 10 configurations

Release 1.3's region is not signed off: its ECO's own goal on setup slack
(at least 0.100 ns) reads +0.090 ns, listed in ``signoff/pending``; every
other item passed. The rows of releases 1.0 to 1.2 and of the four tiles
came out equal to the record before, and ``runs/signoff.csv`` changed only
in the rows of the three mended regions. Every project check of every
release passed in the same run (flat, views, abutment, TopMetal2, four-state
simulation, floorplan and chains, scan shift, equivalence, abstracts,
release 3.0's differential simulation over 815,336 cycles, idle power, the
two-copy lock and the ring recovery), and ``make signoff`` ended with
status 2 on release 1.3's verdict. ``make release`` was not run on this
record. The run record Core ready after the APB reset gives the figures.

::

  GDS of the hand-offs (SHA-256, first 16 digits), MANIFEST commit 57ac6ae
  release 1.0  6e6fdc85fd41785b    release 1.3  1849e154e7dbf659
  release 1.1  d77f33bf2c1f38c4    release 2.1  8cc33d8e136ce745
  release 1.2  300d307f41e3d91a    release 3.0  aae8f483924dfdcb

Earlier record of the COEF and reset mends
------------------------------------------

``make signoff`` in the development tree at ``85305f7`` rebuilt what the
mends changed, found each hand-off manifest naming ``85305f7``, and ran
``signoff run ... --record`` on the ten configurations. Release 1.3's
region then ran again after its goal (``d9e0782``) and release 2.1's after
its hold stage (``fdaf6f1``), each with ``--record``:

::

  SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS rtu_region: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS rtu_region_tower_mask: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS rtu_region_timing_eco: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS rtu_tile_lock_phase: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF FAIL rtu_region_lock_phase (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record
          fail cells_added: 221 (at most 200)
  SIGNOFF PASS rtu_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS rtu_region_160: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS rtu_tile_lp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS rtu_region_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
  RECORD PASS 10 configurations

  after d9e0782:  SIGNOFF PASS rtu_region_lock_phase: 31 passed; not applicable: rebuilt, faults, record
  after fdaf6f1:  SIGNOFF PASS rtu_region_160: 30 passed; not applicable: frozen, rebuilt, faults, record

The rows of releases 1.0 to 1.2 and of the four tiles came out equal to
the record before. The project's flat check of release 2.1 at ``85305f7``
missed hold by 14.5 ps and passed after ``fdaf6f1`` (+0.026 ns); every
other project check passed. ``make release`` was not run on this record.
The run record COEF taps and the core reset crossing gives the figures.

Record of release 3.0
---------------------

All ten configurations, releases 1.0 to 3.0, were signed off with ``make
signoff`` on a clean checkout of commit ``20452e4`` (``build/`` empty),
which rebuilt every level, ECO, the grade and release 3.0, wrote every
hand-off (``make handoff-commit`` found each manifest naming
``20452e4``) and ran ``signoff run ... --record`` on the ten
configurations, three at a time, the tiles first. Every run gave SIGNOFF
PASS, and the record's rows equal each run's report
(``flow/common/record_check.py``):

::

  SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS rtu_region: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS rtu_region_tower_mask: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS rtu_region_timing_eco: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS rtu_tile_lock_phase: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS rtu_region_lock_phase: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS rtu_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS rtu_region_160: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS rtu_tile_lp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS rtu_region_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
  RECORD PASS 10 configurations

The figures of releases 1.0 to 2.1 are unchanged but for the power of
the regions of releases 1.0 to 1.2, which the runs now give 0.12 mW lower
than first recorded (278.40 against 278.51 mW for release 1.0), as they
already did in the release run of ``b4b3c13``. Every project check of every
release passed in the same run, which took 196 minutes beside two CI runs
and, in its last half hour, the release run (release 3.0's checks below). The
record was committed in ``f75e452``. ``make release`` on that commit, in the same checkout, ran the ten
configurations with ``--release`` against it, four at a time, the tiles
first, in 96 minutes, and gave SIGNOFF PASS for all ten (29, 31, 32, 32,
29, 32, 29, 31, 29 and 31 checks passed) with nothing open.

Releases 1.3 and 2.1 were first signed off with ``make signoff`` on a clean
checkout of commit ``0e9c353`` (``build/`` empty), with a CI run beside it.
The run rebuilt every level from its RTL, the region's hold ECO, the three
ECOs and both levels of the 160 MHz grade, wrote the hand-off of each
release (``make handoff-commit`` found every manifest naming ``0e9c353``),
and ran ``signoff run ... --record`` on the eight configurations, each tile
before its region. All eight gave SIGNOFF PASS: ``rtu_tile`` (28 passed),
``rtu_region`` (30), ``rtu_region_tower_mask`` (31),
``rtu_region_timing_eco`` (31), ``rtu_tile_lock_phase`` (28),
``rtu_region_lock_phase`` (31), ``rtu_tile_160`` (28) and
``rtu_region_160`` (30). The figures of releases 1.0 to 1.2 in
``runs/signoff.csv`` are unchanged to the last digit. Every project check of every release passed in the same run, in 133
minutes: for release 1.3 flat timing (setup +0.182 ns, hold +0.077 ns,
insertion 2.465 to 2.868 ns, skew 0.402 ns), the views (worst 13.4, 7.9 and
5.0 ps, loaded 13.7, 8.2 and 4.6 ps), two abutted copies (+2.517 / +1.562
ns slow, +4.976 / +0.526 ns fast), the floorplan and chains (2,546 to 2,550
on ``clk``, spread 4 of 26), the scan shift of 20,480 flops, both netlist
proofs and the LEF's byte equality with release 1.2's; for release 2.1
flat timing (+0.238 ns, +0.037 ns, insertion 1.842 to 2.183 ns, skew 0.341
ns), the views (30.4, 18.6, 13.6 ps; loaded 29.7, 19.1, 14.0 ps), two
abutted copies at 6.25 ns (+2.469 / +1.123 ns slow, +4.706 / +0.399 ns
fast), the floorplan and chains, both netlist proofs and the abstract's
comparison (0 differences outside the antenna figures).

The record was committed in ``1e6da86``, and ``make release`` on that
commit, in the same checkout, ran the eight configurations with
``--release`` against it, the tiles first and then the five regions side by
side: SIGNOFF PASS for ``rtu_tile`` (29 passed), ``rtu_region`` (31),
``rtu_region_tower_mask`` (32), ``rtu_region_timing_eco`` (32),
``rtu_tile_lock_phase`` (29), ``rtu_region_lock_phase`` (32),
``rtu_tile_160`` (29) and ``rtu_region_160`` (31), the record check
included, in 43 minutes.

Lock phase ECO
--------------

::

  PASS  design       14 of 14 items passed, 2 s
  PASS  slack        48 of 48 items passed, 69 s
  PASS  frozen       6 of 6 items passed, 129 s
  PASS  equiv        6 of 6 items passed, 148 s
  PASS  bench        16 of 16 items passed, 159 s
  PASS  coverage     3 of 3 items passed, 219 s
  PASS  mutants      2 of 2 items passed, 417 s
  PASS  lvs          11 of 11 items passed, 609 s
  PASS  drc          3 of 3 items passed, 799 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS rtu_region_lock_phase: 31 passed; not applicable: rebuilt, faults, record
  figures: power_mw=279.51 period_ns=6.666 setup_slack_ns=0.18412 hold_slack_ns=0.075444
  coverage lines 606 of 606, branches 230 of 230; mutants 29 of 30 (4 equivalent, 1 set aside), control 20 of 20
  SIGNOFF PASS rtu_tile_lock_phase: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

160 MHz grade, release 2.1
--------------------------

::

  PASS  slack        48 of 48 items passed, 57 s
  PASS  bench        16 of 16 items passed, 178 s
  PASS  coverage     3 of 3 items passed, 300 s
  PASS  mutants      2 of 2 items passed, 366 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS rtu_region_160: 30 passed; not applicable: frozen, rebuilt, faults, record
  figures: power_mw=298.92 period_ns=6.25 setup_slack_ns=0.23851 hold_slack_ns=0.036974
  coverage lines 606 of 606, branches 230 of 230; mutants 29 of 30 (4 equivalent, 1 set aside), control 20 of 20
  figures: power_mw=51.446 period_ns=6.25 setup_slack_ns=0.075061 hold_slack_ns=0.071673
  SIGNOFF PASS rtu_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Release 1.2
-----------

Release 1.2 was signed off with ``make signoff`` on a clean checkout of
commit ``62b6e9a`` (``build/`` empty). The run rebuilt the tile, region 1.0
and the tower mask ECO as before, built the timing ECO on release 1.1's
final database, and wrote the hand-offs of all three releases before any
sign-off run, so that each manifest names ``62b6e9a`` with nothing changed
in the checkout (``make handoff-commit``). It then ran ``signoff run ...
--record`` on the four configurations and every project check on releases
1.0, 1.1 and 1.2. Every step passed. The figures of the tile, region 1.0
and release 1.1 in ``runs/signoff.csv`` are unchanged to the last digit,
and the timing ECO's DEF is byte for byte the one of its first run.

The record was committed in ``fabb5af``, and ``make release`` on that
commit, in the same checkout, ran the four configurations with
``--release`` against it: SIGNOFF PASS for ``rtu_tile`` (29 passed),
``rtu_region`` (31), ``rtu_region_tower_mask`` (32) and
``rtu_region_timing_eco`` (32), the record check included, in 47 minutes
with a CI run beside it.

Timing ECO
----------

::

  PASS  slack        48 of 48 items passed, 65 s
  PASS  equiv        6 of 6 items passed, 114 s
  PASS  frozen       6 of 6 items passed, 142 s
  PASS  rtl          6 of 6 items passed, 225 s
  PASS  mutants      2 of 2 items passed, 406 s
  PASS  lvs          11 of 11 items passed, 600 s
  PASS  drc          3 of 3 items passed, 785 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS rtu_region_timing_eco: 31 passed; not applicable: rebuilt, faults, record
  figures: setup_slack_ns=0.17966 hold_slack_ns=0.076927 power_mw=279.22
  cells_added 75, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 199

Release 1.1
-----------

Release 1.1 was signed off with ``make signoff`` on a clean checkout of
commit ``e8211bb`` (``build/`` empty), in 46 minutes on this machine. The
run rebuilt the tile and region 1.0 as before, built the tower mask ECO on
region 1.0's final database, ran ``signoff run ... --record`` on the tile,
the region and the ECO, and then every project check on release 1.0 and on
the ECO: the floorplan and chain checks, the scan shift of both levels and
of the ECO, both hand-offs (the ECO's abstract equals release 1.0's in all
768 pins), the equivalence of the ECO netlist with the patched RTL, and the
five sign-off checks of each release. Every step passed. The tile's and the
region's figures in ``runs/signoff.csv`` are those of release 1.0 to the
last digit, and the ECO's DEF was byte for byte the one built before in
the working tree.

The record was committed in ``af2995a``, and ``make release`` on that
commit, in the same checkout, ran the three configurations with
``--release``, which compares every figure with the record and lets
nothing stand open: SIGNOFF PASS for ``rtu_tile`` (29 passed), ``rtu_region``
(31) and ``rtu_region_tower_mask`` (32), the record check included, in 28
minutes.

Tower mask ECO
--------------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  structure    7 of 7 items passed, 12 s
  PASS  crossings    9 of 9 items passed, 43 s
  PASS  electrical   19 of 19 items passed, 66 s
  PASS  slack        48 of 48 items passed, 69 s
  PASS  equiv        6 of 6 items passed, 109 s
  PASS  bench        16 of 16 items passed, 119 s
  PASS  frozen       6 of 6 items passed, 127 s
  PASS  rtl          6 of 6 items passed, 139 s
  PASS  clocks       16 of 16 items passed, 187 s
  PASS  gatesim      24 of 24 items passed, 239 s
  PASS  mutants      2 of 2 items passed, 354 s
  PASS  lvs          11 of 11 items passed, 542 s
  PASS  drc          3 of 3 items passed, 722 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS rtu_region_tower_mask: 31 passed; not applicable: rebuilt, faults, record
  figures: setup_slack_ns=0.021 hold_slack_ns=0.033317 power_mw=279.2
  cells_added 1511, cells_removed 45, cells_moved 0, cells_resized 0, nets_rerouted 2802

Release 1.0
-----------

Release 1.0 was signed off with ``make signoff`` on a clean checkout of
commit ``286dc3d`` (``build/`` empty), in 25 minutes on this machine. The
run rebuilt both levels from the RTL to GDS, the region's hold ECO
included, ran ``signoff run signoff/LEVEL.toml --record`` on the tile and
then on the region, and then the floorplan and scan chain check, the scan
shift simulations, ``make handoff`` and the project's sign-off checks. Every
step passed. The figures are in ``runs/signoff.csv``. The layouts are the
same as those signed off before at ``48c799f`` (the sign-off figures agree
to the last digit, but for 0.001 mW of power), and the region's GDS equals
the earlier one shape for shape.

Tile
----

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  N/A   macros       the layout holds no macro
  PASS  placement    3 of 3 items passed, 8 s
  PASS  structure    7 of 7 items passed, 11 s
  PASS  antenna      1 of 1 items passed, 22 s
  PASS  grid         7 of 7 items passed, 28 s
  PASS  crossings    2 of 2 items passed, 37 s
  PASS  equiv        5 of 5 items passed, 53 s
  PASS  parasitics   3 of 3 items passed, 53 s
  PASS  corners      12 of 12 items passed, 54 s
  PASS  electrical   19 of 19 items passed, 54 s
  PASS  slack        42 of 42 items passed, 55 s
  PASS  bench        13 of 13 items passed, 159 s
  PASS  exceptions   3 of 3 items passed, 160 s
  PASS  constrained  19 of 19 items passed, 160 s
  PASS  clocks       10 of 10 items passed, 160 s
  PASS  sdc          20 of 20 items passed, 161 s
  PASS  routing      6 of 6 items passed, 169 s
  PASS  lvs          9 of 9 items passed, 233 s
  PASS  coverage     3 of 3 items passed, 249 s
  PASS  gatesim      20 of 20 items passed, 282 s
  PASS  power        3 of 3 items passed, 284 s
  PASS  rtl          6 of 6 items passed, 298 s
  PASS  ir           2 of 2 items passed, 318 s
  PASS  mutants      2 of 2 items passed, 325 s
  PASS  drc          3 of 3 items passed, 391 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Region
------

The region's DRC leaves out the kit's extra rules, as a release of over
10,000 cells does. The kit's whole deck was run apart (run record DRC with the kit's extra rules).

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  structure    7 of 7 items passed, 12 s
  PASS  crossings    9 of 9 items passed, 32 s
  PASS  equiv        6 of 6 items passed, 54 s
  PASS  parasitics   3 of 3 items passed, 57 s
  PASS  electrical   19 of 19 items passed, 58 s
  PASS  slack        48 of 48 items passed, 59 s
  PASS  corners      12 of 12 items passed, 64 s
  PASS  placement    3 of 3 items passed, 67 s
  PASS  antenna      1 of 1 items passed, 81 s
  PASS  bench        16 of 16 items passed, 101 s
  PASS  rtl          6 of 6 items passed, 101 s
  PASS  grid         7 of 7 items passed, 108 s
  PASS  coverage     3 of 3 items passed, 138 s
  PASS  routing      6 of 6 items passed, 166 s
  PASS  constrained  19 of 19 items passed, 167 s
  PASS  clocks       16 of 16 items passed, 167 s
  PASS  exceptions   3 of 3 items passed, 168 s
  PASS  gatesim      24 of 24 items passed, 168 s
  PASS  sdc          21 of 21 items passed, 170 s
  PASS  macros       11 of 11 items passed, 173 s
  PASS  power        4 of 4 items passed, 205 s
  PASS  ir           2 of 2 items passed, 316 s
  PASS  mutants      2 of 2 items passed, 334 s
  PASS  lvs          11 of 11 items passed, 536 s
  PASS  drc          3 of 3 items passed, 711 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rtu_region: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
-------

=====================================  ============  ==============
figure                                 rtu_tile      rtu_region
=====================================  ============  ==============
setup slack, slow, func                +0.154 ns     +0.212 ns
setup slack, fast, func                +0.657 ns     +2.071 ns
hold slack, slow                       +0.225 ns     +0.147 ns
hold slack, fast                       +0.054 ns     +0.033 ns
setup slack, slow, shift               +0.154 ns     +0.757 ns
clock latency, skew (own registers)    1.21, 0.137   2.58, 0.193 ns
clock slew at typical                  97 ps         93 ps
power at the workload                  48.1 mW       278.5 mW
static IR drop                         0.074%        0.327%
placed cells (no fill)                 26,637        16,403
utilization                            68.7%         70.2%
router violations, DRC                 0, 0          0, 0
lines, branches                        100%, 100%    100%, 100%
mutants, control                       90%, 100%     100%, 100%
=====================================  ============  ==============

The region's power includes its four tiles (245.8 mW), each counted with
its own run's power. The region's latency and skew count its own registers
only, with the tiles timed by their sign-off views.

Project checks in the same run
------------------------------

::

  mode   corner  setup WNS      TNS  hold WNS      TNS  latency min    max   skew  sinks
  func   slow        0.212    0.000     0.147    0.000        2.427  2.707  0.280  20235
  func   fast        1.994    0.000     0.032    0.000        1.142  1.271  0.129  20235
  shift  slow        1.100    0.000     0.147    0.000        2.427  2.707  0.280  20235
  shift  fast        4.510    0.000     0.032    0.000        1.142  1.271  0.129  20235
  flat timing: PASS, 4 runs, limits 5.1 ns insertion, 0.7 ns skew
  1522 port figures compared with the flat design's paths (976 setup, 546 clock to output), worst 7.9 ps, 0 over the limit
  1522 port figures compared with the flat design's paths (976 setup, 546 clock to output), worst 5.7 ps, 0 over the limit
  1522 port figures compared with the flat design's paths (976 setup, 546 clock to output), worst 3.7 ps, 0 over the limit
  abutment slow: setup_wns_ns 2.5193, hold_wns_ns 1.5655 (98 bus pins)
  abutment fast: setup_wns_ns 4.9762, hold_wns_ns 0.5285 (98 bus pins)
  TopMetal2 spacing: PASS (tile and region), 0 TopMetal2 shapes
  xprop: 527 checks over 400 clk cycles, 0 with an unknown control output
  5 passed, 0 failed

  utilization at floorplan 61.74% (440783 um2 of cells, 2_floorplan.def), target 61.5 to 62.5%
  utilization placed 66.67% (475993 um2, 3_place.def), bound 70%
  utilization routed 68.71% (490576 um2 without fill, 6_final.def)
  chains 0 to 7: 541 to 542 flops, spread 1 against at most 1           (tile)
  chains 0 to 7: 2525 to 2530 flops, spread 5 against at most 25       (region)
  chain 8: 92 flops, on pclk, ends at scan_out[8], last u_apb.hold_wdata[29]$_DFFE_PP_
  check_floorplan: all targets held
  SCAN SHIFT PASS: 4333 flops in 8 chains of 541 to 542
  SCAN SHIFT PASS: 20315 flops in 8 chains of 2525 to 2530 on clk and 92 on pclk

Not run here: the kit's DRC deck with its extra rules on the region
(run record DRC with the kit's extra rules), the typical corner in flat timing, and any timing of more
than two abutted copies.

Release 3.0
-----------

The second round's layouts (runs T4 and R11 of the run record Low-power
base (release 3.0)) in the run of ``20452e4``, with the region's goals:

::

  SIGNOFF PASS rtu_tile_lp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  goals/setup_slack_ns: pass 0.5284 (at least 0.1)
  goals/hold_slack_ns: pass 0.060302 (at least 0.05)
  goals/power_mw: pass 246.78 (at most 250)
  levels/rtu_tile: pass build/signoff/rtu_tile_lp/report.json says PASS
  ir/drop/VSS: pass 0.24767 % (at most 1), 2.97 mV at u_tile1 (532.8, 2328.06)
  clocks/slew/func/typ_1p20V_25C: pass 100.86 ps (at most 150), u_regs.rdata[18]$_DFFE_PP0P_/CLK; 0 of 3148 pins over
  SIGNOFF PASS rtu_region_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks of the same layouts:

::

  mode   corner  setup WNS      TNS  hold WNS      TNS  latency min    max   skew  sinks
  func   slow        0.260    0.000     0.223    0.000        2.093  2.369  0.276  20432
  func   fast        1.950    0.000     0.060    0.000        0.975  1.085  0.110  20432
  shift  slow        0.720    0.000     0.223    0.000        2.093  2.369  0.276  20432
  shift  fast        4.312    0.000     0.060    0.000        0.975  1.085  0.110  20432
  flat timing: PASS, 4 runs, limits 5.1 ns insertion, 0.7 ns skew
  3044 port figures compared with the flat design's paths at an input transition of 0 ps, worst 12.7 ps, 0 over the limit
  3044 port figures compared with the flat design's paths at an input transition of 0 ps, worst 6.7 ps, 0 over the limit
  3044 port figures compared with the flat design's paths at an input transition of 0 ps, worst 5.1 ps, 0 over the limit
  abutment slow: setup_wns_ns 1.8776, hold_wns_ns 1.9499
  abutment fast: setup_wns_ns 4.7346, hold_wns_ns 0.6865
  TopMetal2 spacing: PASS, 0 places closer than 5 um beside a line wider than 5 um over more than 50 um
  xprop: 527 checks over 400 clk cycles, 0 with an unknown control output
  utilization at floorplan 61.98% (460223 um2 of cells, 2_floorplan.def), target 61.5 to 62.5%
  utilization placed 66.67% (495103 um2, 3_place.def), bound 70%
  utilization routed 69.92% (519245 um2 without fill, 6_final.def)
  check_floorplan: all targets held
  SCAN SHIFT PASS: 4341 flops in 8 chains of 542 to 543
  SCAN SHIFT PASS: 20512 flops in 8 chains of 2550 to 2554 on clk and 92 on pclk
  ALLOWED pin VDD: 'RECT 13.32 393.28 17.32 1252.28 ;' as 'RECT 13.32 292.48 17.32 1151.48 ;'
  lef_compare: 768 pins; 0 differences outside the antenna figures; antenna figures differ on 741 pins
  equivalence of the final netlists with the patched RTL: EQUIVALENT at both levels
  DIFF 18 runs, 815336 cycles compared, 0 mismatches
  RING RECOVERY PASS: 20 upsets, 1921 cycles compared, last mismatch 26 cycles after an upset (window 29)
  TWO COPIES LOCK PASS: ... STATUS 00000000 and 00000000, 0 errors
