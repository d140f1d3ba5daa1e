Low-power base (release 3.0)
============================

Release 3.0 lays out both levels again at 150 MHz from release 1.3's
function, with clock gates added where the tile's area allows, and must
keep every output of release 1.3 in every cycle. The specification asks
for at most 250 mW at the bench's workload (typical corner). Release 3.0
reaches 270.3 mW against release 1.3's 279.5 mW, so the power target
is not met, and the tile's area is what limits it (see below and the
plan's section Release 3.0).

Where the power went
--------------------

``flow/common/power_breakdown.py`` splits the sign-off power item's table of
instances by unit and by group, counting cells without a name of their own
to the unit of the registers that they feed. Release 1.3's breakdown is in
the plan. Release 3.0 against it, per tile and for the region's own logic
(typical corner, workload window, mW):

==========================  =========  =========  ======
unit (per tile)             release    release    change
                            1.3        3.0
==========================  =========  =========  ======
filter                      24.86      23.67      -1.19
window comparator           15.60      14.23      -1.37
window sum                  5.77       5.68       -0.09
configuration               0.35       0.47       +0.12
neighbor chain, ports       0.14       0.15       +0.01
clock root                  1.33       1.42       +0.09
tile                        48.05      45.61      -2.44
==========================  =========  =========  ======

===========================  =========  =========  ======
group (per tile)             release    release    change
                             1.3        3.0
===========================  =========  =========  ======
clock tree                   6.03       6.33       +0.30
registers                    30.98      27.75      -3.23
combinational                11.03      11.52      +0.49
===========================  =========  =========  ======

===========================  =========  =========  ======
region                       release    release    change
                             1.3        3.0
===========================  =========  =========  ======
four tiles                   192.21     182.43     -9.78
pedestal memories            29.91      29.88      -0.03
ring memories                22.96      23.01      +0.05
region's own logic           34.42      35.01      +0.59
total, workload              279.51     270.32     -9.19
total, idle                  137.55     122.82     -14.73
tile, idle                   28.31      25.08      -3.23
===========================  =========  =========  ======

The gated registers save 3.2 mW a tile, and their gates and the larger
subtrees under them cost 0.3 mW of clock tree. The four-entry time-peak
stages need a four-way selection in every cycle, which adds 0.5 mW of
combinational power. The configuration's row rises because the new gates
of the tile are counted where their registers are. The region's own logic
gains 0.6 mW from the 2,296 repeaters that cut its long wires. The idle
figures are over the bench's 800-cycle stretch with both clocks running
and no lock (``make low-power-power``), each region with its tiles at
their own idle figure; release 1.3 runs there on its final netlists with
release 3.0's bench.

Candidates and measures
-----------------------

Before the RTL changed we estimated each measure from release 1.3's table
(6.4 uW for the clock pin of each flop on the free clock, 2 to 4 uW more
when its data move, only the 3,501 flops not gated since release 1.0), and
then built each candidate's tile through the flow and ran the power item
on it. The estimates were optimistic by a factor of about two on every
measure: the selections that the banked forms need switch in every cycle,
each clock gate and its subtree run in every cycle, and the flops that the
gates free are in the low-activity part of the tile.

===========================================  =========  ========  ===========  =======
candidate (per tile)                         estimate   measured  utilization  fits
===========================================  =========  ========  ===========  =======
gates for enable muxes, neighbor maxima,     -1.8       -1.67     61.7%        yes
ring write data
as above, time-peak stages in four entries   -2.7       -2.44     62.4%        yes
  loaded in turn (release 3.0)
history in two lines of spans                -6.9       -3.96     63.5%        no
history and time-peak stages in two banks    -8.0       -6.45     63.7%        no
history and time-peak stages in four banks   -12.0      -10.12    65.0%        no
===========================================  =========  ========  ===========  =======

Power recovery after global route (``repair_timing -recover_power``) on
release 3.0's tile saved 0.14 mW and was left out.

Three attempts at 250 mW, each built and measured, missed it or the
outline: the span form (region estimate 263.7 mW, 63.5%), two banks
(253.7 mW, 63.7%) and four banks (239.0 mW, 65.0% at the floorplan and 73%
placed, against 62.5% and 70%). Only four banks reach 250 mW. Their
selections sit in front of the multipliers, and synthesis rebuilds the
multiply-add around them, so the tile grows by 23,000 um2, three times the
selections' own cells. Following the rule of the plan, the history was cut
back, as the measure that saves least power for its area that fits.

Drain cases on release 1.3
--------------------------

The bench patch of release 3.0 adds the test ``drain``, run once on
release 1.3's RTL before any RTL of release 3.0 existed (B is the drain's
first cycle, 4e + 4):

==========================================================  ======
case                                                        1.3
==========================================================  ======
core reset (16 clk) from B, B + 1, B + 13, B + 31, then a   pass
fresh lock (at B + 47 to B + 77)
``l1a`` in the drain, 14 positions from B to B + 31         pass
``l1a`` in the first cycle of a new lock at B + 32 to       pass
B + 36 and B + 39
PED write, read-back and use with ``run`` clear during the  pass
drain (served at B + 19), and a write refused after ``run``
is set again
locks of 142, 253 and 303 crossings, the drain of one       pass
across crossing 256, relocks with an accept in their first
cycle
two abutted copies in RTL, the east one first to lock and   pass
168 cycles last to stop, both STATUS registers 0
==========================================================  ======

No case failed, so there is no eco/lock_phase_fix patch, and the reference
of the differential simulation is release 1.3 with release 3.0's bench.
Five broken copies of release 1.3's RTL each fail the test: an accept
taken in the drain (72 checker errors), a crossing count that wraps at 128
(767), a PED write lost in the drain (40), a drain that survives the core
reset (84) and an accept ignored in a lock's first cycle (240). The two-copy
simulation fails with a wrong east frame (STATUS 4).

Not shown: a fresh lock before B + 32 after a core reset in the drain
(the reset, the refusals after it and the CTRL transfer outlast the drain
at a 20 ns ``pclk``), a second PED transfer inside one drain, and that
drain crossings write no ring entry beyond what the accepts read back.

Function
--------

``tests/run_diff.sh`` (``make low-power-diff``) binds release 1.3's RTL,
renamed, beside release 3.0's under the bench and compares every output
of ``rtu_region`` at every edge of its clock, ``scan_out`` included, in
every bench run of both release 3.0 design files (18 runs). The reference
tree is release 1.3's RTL with release 3.0's bench, since no drain case
needed a fix.

=========================================  ====  ===========  ==========
comparison                                 runs  cycles       mismatches
=========================================  ====  ===========  ==========
release 1.3 against itself                 18    815,336      0
release 1.3 with time-peak stages that     18    815,336      14,250 in
keep their values through the drain                           10 runs
release 3.0 against release 1.3           18    815,336      0
=========================================  ====  ===========  ==========

The list of outputs masked where their valid is low is empty. A candidate
that held ``nbr_w_first`` and ``hit_first`` low outside their valid passed
the bench and failed the comparison (64 and 2,903 mismatches), so the
comparison reaches cases that the checker leaves free. The model is built
at ``-O0`` (one minute), and the 18 runs take about 190 s at four threads.

The locked bench with release 3.0's cases passes on release 3.0's RTL and
on its synthesized and final netlists at both levels. Coverage is 100% of
lines and branches at both levels. Mutants: 27 of 30 and 20 of 20 in the
tile, 29 of 30 and 20 of 20 in the region. The tile's three survivors are
release 1.0's (the filter history and the comparator's valid line without
reset, which the zero samples before every lock flush), and the region's
is release 1.3's (the core reset synchronizer's first stage without
reset). The new gates' enables carry the reset, and the mutants that
remove that term were proved to change no output. Equivalence proves the
synthesized and final netlists of both levels equal to the patched RTL
(``make low-power-equivalence``).

Layout runs
-----------

The tile was laid out once with release 3.0's RTL (T1), the region seven
times (R1 to R7). Slack and hold are sign-off's, at the slow and fast
corners, unless the row says otherwise.

====  =======================================  ===========  ==========  ================================
run   change                                   setup (ns)   hold (ns)   result
====  =======================================  ===========  ==========  ================================
T1    release 3.0's RTL, outline 320 x 2,268   +0.180       +0.057      every item but the power goal
      um (62.25% at the floorplan)                                      passes (45.6 mW)
R1    the grade's flow at 6.666 ns, rules-     +0.129       +0.060      extraction open on one net;
      based estimates, hold stage at 0.06 ns                            ``smp_first`` meets logic;
                                                                        clock slew 170 ps at typical
R2    split nets written again in order;       -0.068                   read-back from the APB 0.07 ns
      input buffers put back; leaf inverters                            short
      over 40 fF made larger
R3    setup stage on sign-off's parasitics     +0.006 (own              sized six cells; too little
      (sizing)                                 timing)                  margin
R5    wires cut at 600 um; setup stage with    +0.163       +0.060      one repeater at 603 fF of 600
      buffering
R6    drivers over 90% of their load limit     +0.16        +0.06       every sign-off item but the power
      doubled                                                           goal; flat skew 0.867 ns, flat
                                                                        hold -0.033 ns at the outputs
R7    only leaf inverters made larger          +0.228       +0.067      every item but the power goal;
                                                                        every project check passes
====  =======================================  ===========  ==========  ================================

* R1: sign-off's extraction found ``rst_tree_0_77_net`` partly without
  parasitics, although its metal is whole (the routing trace passes). The
  router listed a branch of the net ahead of the segment that leads to its
  start, and routing the net again gave the same wires. Such nets are now
  written again in the final DEF with their paths in joining order, the
  shapes unchanged (``flow/common/def_wire_order.py``). Timing-driven global
  placement had taken ``smp_first``'s input buffer out and put a nand4 on
  the port's net, so the hook after global placement now puts a buffer
  back on any input port whose net reaches logic. A leaf inverter drove
  flops 330 um apart with 51 fF.
* R2 to R5: the APB read-back paths cross the tiles and memories, and the
  estimates at global route read them up to 0.5 ns faster than sign-off's
  extraction (a buf_8 drove 0.67 pF). Sizing alone on sign-off's
  parasitics (R3) left +0.006 ns. Cutting every wire at 600 um (2,296
  repeaters on 1,318 nets) and a setup stage that sizes and buffers the
  paths under 0.15 ns on sign-off's slow parasitics of the routed layout
  closed them. ``repair_design`` on the routed layout was tried in that
  stage and added 9,951 buffers until global routing failed, so the stage
  doubles only the drivers near their load limit.
* R6: the rule for clock leaves had made 103 inverters of the tree larger,
  upper ones included, because each larger inverter loads its driver more.
  That sped up the memories' branches: their clock pins stood at 1.27 ns
  against 2.13 ns for the tiles' gated flops in the flat check, 0.87 ns of
  skew against 0.70 ns, and the output ports, timed against the mean
  arrival, missed hold by 0.033 ns. R7 makes only leaf inverters larger.

Flow against sign-off
---------------------

``make LEVEL=rtu_region_lp correlation`` times each class of path on the
global-route database with the flow's estimates, on the final database with
the flow's extraction, and on the final database with sign-off's
extraction, all in OpenROAD with the committed functional constraints at one
corner. Run R7 (ns):

==============================  =====  ======  ========  ========  =======  =======
class                           check  global  detailed  sign-off  global   detailed
                                                                   - s/o    - s/o
==============================  =====  ======  ========  ========  =======  =======
ring memory read                setup  0.734   0.711     0.700     +34 ps   +11 ps
pedestal memory read            setup  0.834   0.838     0.835     -1 ps    +3 ps
memory inputs                   setup  3.338   3.380     3.371     -33 ps   +9 ps
memory inputs                   hold   0.070   0.079     0.070     +0 ps    +9 ps
core reset release              setup  0.309   0.422     0.447     -138 ps  -25 ps
clk to pclk                     setup  4.957   4.988     5.000     -43 ps   -12 ps
pclk to clk                     setup  0.348   0.321     0.268     +80 ps   +53 ps
into the tiles                  setup  0.584   0.448     0.455     +129 ps  -7 ps
out of the tiles                setup  0.621   0.642     0.635     -14 ps   +7 ps
outputs                         setup  0.520   0.642     0.635     -115 ps  +7 ps
clock gate enables              setup  0.940   1.159     1.128     -188 ps  +31 ps
registers to registers          hold   0.232   0.216     0.212     +20 ps   +4 ps
worst of all                    setup  0.309   0.275     0.226     +83 ps   +49 ps
worst of all                    hold   0.070   0.067     0.067     +3 ps    +0 ps
==============================  =====  ======  ========  ========  =======  =======

After detailed routing every class lies within 53 ps of sign-off, and the
worst path within 49 ps. At global route the difference reaches 188 ps, on
the clock gate enables (pessimistic) and on the paths into the tiles (129
ps optimistic): the global routes still change in detailed routing, and
the setup and hold stages change the paths that were worst. Before the
calibration (release 1.3's tile and region, platform layer values) the
estimates read 0.91 and 0.94 of sign-off's wire capacitance and 1.59 and
0.85 of its resistance, and the APB read-back was 1.03 ns off at global
route in the first region run. The flow's estimates carry the slow corner's
capacitance in both corners, so hold at the fast corner is judged by the
region's hold stage on sign-off's own fast parasitics. The region flow keeps
no timing exception that sign-off does not read.

On the tile the same table lies within 74 ps after detailed routing, and
within 181 ps at global route (registers to registers, pessimistic; the
paths to the outputs 152 ps optimistic). The tile's
paths from inputs to outputs read -0.23 ns here, because the table times
them by the constraints' ``set_max_delay`` alone, while sign-off holds them
to the tile's port budgets and passes them (tile setup +0.180 ns).

Sign-off
--------

``signoff run`` with ``--record`` in the development tree (record
``b4b3c13``) gave **SIGNOFF OPEN** for both configurations, open only on
their power goals (and the region's ``levels``, because the tile is open):

=================================  ============  ============
figure                             rtu_tile_lp   rtu_region_lp
=================================  ============  ============
items passed                       27            28
setup, slow, ``func`` / ``shift``  +0.180        +0.228 / +0.268 ns
hold, every corner and mode        +0.057 ns    +0.067 ns
power, typical, workload           45.6 mW       270.3 mW
clock slew at typical              116 ps        93 ps
clock latency, skew (own tree)     1.51, 0.160   2.14, 0.158 ns
IR drop                            0.068%        0.310%
coverage, mutants                  100%, 100%,   100%, 100%,
                                   27/30, 20/20  29 of 30, 20 of 20
cells placed                       27,261        17,779 own
=================================  ============  ============

The project's checks of release 3.0 (``make low-power-checks``,
``low-power-floorplan``, ``low-power-equivalence``, ``low-power-lef``) all
passed on the same layouts: flat timing +0.226 ns at slow and +0.067 ns at
fast, latency 1.84 to 2.23 ns and skew 0.399 ns over all 20,416 flops and
memory clock pins at slow (the plan expected under 0.5 ns); views within
8.8, 6.7 and 4.4 ps (loaded 8.5, 6.4 and 4.2 ps); two abutted copies +1.98
/ +1.88 ns at slow and +4.82 / +0.65 ns at fast; TopMetal2 spacing; the
four-state simulation with gate latches that start unknown; the tile at
62.25% at the floorplan, 67.41% placed and 69.87% routed; chains of 542 to
543 flops in the tile and 2,550 to 2,554 and 92 in the region; both final
netlists equivalent to the patched RTL; the abstract equal to release
1.3's but for the antenna figures of 749 pins.

Not run
-------

- ``make signoff`` from a clean checkout, which rebuilds all ten
  configurations, was not run for release 3.0; its figures come from runs
  in the development tree.
- No ``eco/lock_phase_fix`` patch, since every drain case passes on release
  1.3.
- The kit's whole DRC deck on release 3.0's GDS.
- A valid-line gate for the pipelines (the plan's fourth measure): the
  workload keeps every lane valid, so it would save only at idle.
- Power at any corner but the typical one, and with any workload but the
  bench's.
- A random start state in the differential simulation, and values between
  clock edges.
