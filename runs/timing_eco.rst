Timing ECO (release 1.2)
========================

Release 1.2 adds margin to release 1.1 without changing its function. The
ECO starts from release 1.1's final database (``tower_mask``, after its
hold ECO) and adds buffers and delay cells only. No released cell is
removed, moved or resized.

Diagnosis
---------

We read the paths of release 1.1 on sign-off's extraction of its final
layout, with ``flow/common/path_report.tcl`` (20 paths a group, one an
endpoint) and ``flow/common/path_summary.py``, which adds each net's routed
length by layer from the DEF and each cell's place. The region alone was
timed as sign-off times it, in sign-off's timer, and gave the same worst
slacks as the release run's sign-off report (+0.0210 ns setup at slow,
+0.0333 ns hold at fast). The flat design (region and four tiles, both
with sign-off's extraction) was timed in the place and route tool, as the
project's flat check does. ``make timing-eco-diagnosis`` prints the same
tables from the reports that the ECO reads.

Worst 20 setup paths at slow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ===================  ======  ======  =======  ==========================================
slack (ns)  group                cells   wires   stages   path
==========  ===================  ======  ======  =======  ==========================================
+0.021      pclk to clk          5.876   0.447   22       ``u_apb.hold_addr[12]`` to ``u_regs.rdata[4]``
+0.053      pclk to clk          5.875   0.403   26       ``u_apb.hold_addr[14]`` to ``u_regs.rdata[14]``
+0.102      clk                  5.421   0.389   28       ``u_regs.busy`` to ``u_regs.rdata[14]``
+0.157      clk                  5.856   0.045   2        memory 4 read data to ``held[46]``
+0.181      clk                  3.383   0.071   19       core reset to tile 3
+0.213      clk                  2.469   0.250   8        ``u_pedestal.word[117]`` to ``scan_out[2]``
+0.228      clk                  5.692   0.053   2        memory 5 read data to ``held[2]``
==========  ===================  ======  ======  =======  ==========================================

The other 13 are memory reads into the ``held`` registers (+0.23 to
+0.28 ns), one tile configuration write and the TMASK select into the
mask registers (+0.257 ns). Delays are in ns, cells against wires as the
timer splits them, so a stage's load counts as cell delay.

The first three are the TMASK and register read-back. The select leaves the
APB front end at y = 1,160 um and runs 2.4 mm north to the mask registers in
seven inverters, 155 to 714 um apart, on Metal4, where it reaches the read
multiplexer. The read data runs 2.5 mm back south in four inverters, 431 to
883 um apart. Launch and capture latency do not count, since the crossing
is bounded by a ``set_max_delay`` without clock latency. Three causes stand
out:

* Weak gates drive long nets. The read multiplexer's ``a22oi_1``
  (``_07932_``) drives 89 fF, 379 um mostly on Metal5, in 1.06 ns with a
  slew of 1.17 ns, and its twin ``_08123_`` 64 fF in 0.71 ns. A ``buf_2``
  with six loads takes 0.34 ns.
* The repeaters' nets carry 30 to 70% more capacitance than in release 1.0
  (``net10222`` 70 to 122 fF, ``net8229`` 148 to 200 fF), since the ECO's
  new nets between the north and south bands run beside them on Metal4.
  The same path had +1.100 ns in release 1.0.
* The join OR of release 1.1 adds 0.21 ns at the end.

The scan output path is a single cause. The new last flop of chain 2
(``u_pedestal.word[117]``, an ``sdfrbpq_1``) drives 120 fF, 556 um of
Metal4, in 0.88 ns. Sign-off times it with 0.213 ns to spare. The flat
check gives +0.0015 ns, because there the output budget counts from the
mean clock arrival of all registers, those of the tiles included. The
memory reads are 5.5 ns of access time and one repeater, 390 to 610 um
away, and are not worth touching except where a ``buf_2`` drives 124 fF.

Worst 20 hold paths at fast
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 20 end on a memory input: write data of the ring memories and data,
address and write enable of the pedestal memories. Each has 3 to 7 cells
(0.41 to 0.52 ns), almost no wire delay (0.006 to 0.044 ns) and nets of
200 to 780 um, mostly on Metal2 and Metal4. The launching flops have 1.15
to 1.18 ns of latency and the memories 1.22 to 1.26 ns, so each path
starts 0.07 to 0.08 ns behind its capture clock, and the memory's hold time
takes the rest. The slacks are +0.033 to +0.056 ns, the same in ``func``
and ``shift`` and in the flat check (+0.0330 ns). These endpoints have at
least 5.1 ns of setup slack at slow.

Planned fix
-----------

* A buffer beside each weak driver of a late path. A stage qualifies when it
  takes at least 0.28 ns, drives at least 25 fF and its cell is a gate, a
  flop or a repeater of drive 1 or 2. Late paths are those under +0.25 ns
  at slow in the region (``func``) or the flat design (``func`` and
  ``shift``). Loads of 80 fF and more get a ``buf_8``, others a ``buf_4``.
  The tiles are not touched.
* A delay cell (``dlygate4sd1_1``) in front of each endpoint under
  +0.08 ns at fast, in either mode.
* Released cells stay locked while the new ones are legalized, and only the
  nets whose pins change are routed again.

Estimate, written before the first sign-off run: 16 buffers and 59 delay
cells, 75 cells added, none resized, moved or removed. The sign-off goals
are set from it: ``cells_added`` at most 150 (room for diodes and a second
round), ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0. Buffering
the two read multiplexers and the ``buf_2`` should give about 0.6 ns on
each read-back path, and buffering the scan flop about 0.4 ns on the flat
check's worst path, so we expect setup near +0.15 ns, limited by the memory
reads, and hold near +0.08 ns. The repeaters' extra capacitance is left as
it is. Moving those nets to a wider spacing would need them routed again
over 2.4 mm of a crowded channel.

Run 1
-----

The first build of ``make timing-eco`` placed the 75 cells of the
estimate and routed 148 nets again in about 25 s (8 threads). Its sign-off
run (``signoff run signoff/rtu_region_timing_eco.toml`` on commit
``fa29276`` with the make changes of the next commit) passed every check
and goal but ``record``, which needs the release run's ``--record``::

  PASS  slack        48 of 48 items passed
  PASS  frozen       6 of 6 items passed
  PASS  goals        10 of 10 items passed
  figures: cells_added=75 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=199
  setup_slack_ns=0.17966 hold_slack_ns=0.076927 power_mw=279.22

The worst setup path is now the core reset into tile 3 at the slow corner
(+0.180 ns), which the ECO does not touch. The memory 4 read into
``held[46]``, whose ``buf_2`` got a buffer, went from +0.157 to +0.199 ns
in the flat check. Of the crossings from the APB hold registers, the
TMASK select into the mask registers is now the worst (+0.267 ns), and the
read-back into the read data flops has +0.337 ns and more. The flat
design in the place and route tool gives +0.178 ns (the same reset, into
tile 3's window gates) and hold +0.077 ns. The setup estimate was about +0.15 ns and the hold estimate
+0.08 ns.

The project's checks on the ECO layout (``make timing-eco-checks``, run
with the ECO's extraction and hand-off of run 1) passed: flat timing, the
views in OpenROAD (worst 13.4, 7.9 and 5.0 ps at slow, typical and fast),
two abutted copies (+2.517 / +1.562 ns at slow, +4.976 / +0.526 ns at
fast), TopMetal2 spacing and the four-state simulation. The hand-off
abstract equals release 1.1's byte for byte (``cmp``), and the
equivalence check proved the ECO's netlist equal to release 1.1's patched
RTL (verdict EQUIVALENT, exit 0).

Before and after
----------------

Sign-off figures are from the sign-off command (release 1.1 from its
release run on ``af2995a``, release 1.2 from run 1), flat figures from
the project's flat check in the place and route tool.

======================================  ===================  ===================
figure                                  release 1.1          release 1.2
======================================  ===================  ===================
setup, sign-off, slow, func             +0.021               +0.180
setup, sign-off, slow, shift            +0.021               +0.267
setup, sign-off, typical, func / shift  +1.242 / +2.707      +1.513 / +2.801
setup, sign-off, fast, func / shift     +1.848 / +4.088      +1.990 / +4.088
hold, sign-off, fast, func / shift      +0.033 / +0.033      +0.077 / +0.077
hold, sign-off, typical, func / shift   +0.093 / +0.093      +0.122 / +0.122
hold, sign-off, slow, func / shift      +0.148 / +0.148      +0.199 / +0.199
setup, flat, slow, func / shift         +0.0015 / +0.019     +0.178 / +0.266
setup, flat, fast, func / shift         +1.765 / +4.088      +1.925 / +4.088
hold, flat, fast, func / shift          +0.033 / +0.033      +0.077 / +0.077
hold, flat, slow, func / shift          +0.148 / +0.148      +0.199 / +0.199
clock latency, skew (sign-off)          2.635, 0.313         2.635, 0.313
insertion, skew (flat, slow)            2.46 to 2.87, 0.402  2.46 to 2.87, 0.402
clock slew at typical (ps)              105.7                105.7
power (mW)                              279.20               279.22
static IR drop                          0.327%               0.327%
cells placed in the top                 17,871               17,946
cells added, removed, moved, resized    1,511, 45, 0, 0      75, 0, 0, 0
nets routed again                       2,802                199
======================================  ===================  ===================

All slacks are in ns. The estimate was 75 cells, setup near +0.15 ns and
hold near +0.08 ns.

Release run
-----------

``make signoff`` on a clean checkout of ``62b6e9a`` (71 minutes, with a CI
run beside it) rebuilt the ECO from release 1.1's rebuilt database. The
fixes, the DEF and every figure above were the same as in run 1. The
sign-off command gave SIGNOFF PASS (31 passed, goals included), and the
project's checks of the release passed: the floorplan and chain check
(chains of 2,545 to 2,550 on ``clk`` and 92 on ``pclk``), the scan shift
through all nine chains, the equivalence check, the byte for byte abstract, and the
five sign-off checks with the figures above. Each hand-off manifest names
``62b6e9a``.

Not run for this release: a delay-annotated gate simulation, the kit's
whole DRC deck on the ECO's GDS, flat timing at typical, and more than two
abutted copies.
