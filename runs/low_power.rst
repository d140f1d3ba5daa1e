Low-power base (release 3.0)
============================

Release 3.0 lays out both levels again at 150 MHz from release 1.3's
function, with clock gates added in the tile, and must keep every output
of release 1.3 in every cycle. The specification asks for at most 250 mW
at the bench's workload (typical corner). The first round reached
270.3 mW against release 1.3's 279.5 mW, limited by a tile ceiling of
2,268 um. The second round puts the filter history into four banks on a
tile whose outline follows its netlist and reaches 246.8 mW (section
Second round below). The first round's sections are kept as they were run.

First round: where the power went
---------------------------------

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

First round: candidates and measures
------------------------------------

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
drain (served at B + 19), and a write refused after
``run`` is set again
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

First round: function
---------------------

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
release 3.0 against release 1.3            18    815,336      0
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

First round: layout runs
------------------------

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

First round: flow against sign-off
----------------------------------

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

First round: sign-off
---------------------

``signoff run`` with ``--record`` in the development tree (record
``b4b3c13``) gave **SIGNOFF OPEN** for both configurations, open only on
their power goals (and the region's ``levels``, because the tile is open):

=================================  ============  ============
figure                             rtu_tile_lp   rtu_region_lp
=================================  ============  ============
items passed                       27            28
setup, slow, ``func`` / ``shift``  +0.180        +0.228 / +0.268 ns
hold, every corner and mode        +0.057 ns     +0.067 ns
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

First round: not run
--------------------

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

Second round: four banks on a taller tile
-----------------------------------------

The second round puts the filter history and the time-peak stages into
four banks on top of the first round's gates, on a tile whose outline
follows its netlist (the plan's section Release 3.0, second round). The
region's outline, pins, grid and abstract stay release 1.3's, but for one
supply pin segment that moves with the ring band. Release 3.0 now draws 246.8 mW at the workload, under the specification's 250 mW,
and its tile 39.40 mW against its share of 40.5 mW.

Where the power went
~~~~~~~~~~~~~~~~~~~~

By unit and group, per tile and for the region (typical corner, workload
window, mW), from the power item's table of instances of runs T4 and R11:

==========================  =========  =========  =========
unit (per tile)             release    first      second
                            1.3        round      round
==========================  =========  =========  =========
filter                      24.86      23.67      16.98
window comparator           15.60      14.23      14.46
window sum                  5.77       5.68       5.79
configuration               0.35       0.47       0.40
neighbor chain, ports       0.14       0.15       0.17
clock root                  1.33       1.42       1.60
tile                        48.05      45.61      39.40
==========================  =========  =========  =========

===========================  =========  =========  =========
group (per tile)             release    first      second
                             1.3        round      round
===========================  =========  =========  =========
clock tree                   6.03       6.33       6.34
registers                    30.98      27.75      19.85
combinational                11.03      11.52      13.21
===========================  =========  =========  =========

===========================  =========  =========  =========
region                       release    first      second
                             1.3        round      round
===========================  =========  =========  =========
four tiles                   192.21     182.43     157.58
pedestal memories            29.91      29.88      29.89
ring memories                22.96      23.01      23.03
region's own logic           34.42      35.01      36.28
total, workload              279.51     270.32     246.78
total, idle                  137.55     122.82     103.05
tile, idle                   28.31      25.08      19.87
===========================  =========  =========  =========

The banks take the history's registers from 11.5 mW to 3.5 mW a tile,
since each bank loads once in four cycles. The selections in front of the
multiply-add switch in every cycle and raise the filter's combinational
power from 4.2 to 5.9 mW, and the 16 bank gates and their subtrees
replace the 32 time-peak entry gates.

Estimates against measured
~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ==============  ==============
figure                                  estimate        measured
======================================  ==============  ==============
area over the first round, synthesis    11,000 um2      15,094 um2
cells at the floorplan                  456,000 um2     460,223 um2
tile height                             2,340 to        2,358.72 um
                                        2,357 um        (622 rows)
floorplan, placed, routed               62%, 67.2%,     61.98%, 66.67%,
                                        69.5%           69.92%
tile skew, slow                         < 0.25 ns       0.060 ns
flat skew over every flop and memory    < 0.5 ns        0.276 ns
power, tile                             37 to 39 mW     39.40 mW
power, region                           236 to 244 mW   246.8 mW
south band                              346 to 363 um   344.4 um
======================================  ==============  ==============

The form took 4,100 um2 more than estimated, since the multiply-add
behind the selections is built faster. Without the ``keep`` attribute
on the tap words synthesis spread the choice into the partial products
and the same form came out 4,600 um2 larger. The tile trial (T2) was laid
out and its power measured before the region was built on it.

Runs
~~~~

Slack and hold are sign-off's, at the slow and fast corners.

====  =========================================  ==========  =========  ====================================
run   change                                     setup (ns)  hold (ns)  result
====  =========================================  ==========  =========  ====================================
T2    four-bank form, 320 x 2,358.72 um          +0.102      +0.069     every item passes, 37.90 mW
T3    bank turn that corrects itself             +0.121      +0.061     every item passes, 38.57 mW
T4    side pins at release 1.3's distance from   +0.142      +0.075     every item passes, 39.40 mW
      the north edge
R8    region on T2                               -0.017      +0.065     APB read-back short
R9    weak drivers sized or buffered in the      +0.192      +0.065     slack passes
      setup stage
R10   region on T3                               +0.223      +0.062     the abstract's neighbor pins 45.36
                                                                        um lower than release 1.3's
R11   region on T4                               +0.528      +0.060     every item passes, 246.8 mW
====  =========================================  ==========  =========  ====================================

* T2's worst path is a pass-through of the tile (``win_w_in_valid[0]`` to
  ``win_e_out_data[33]``) at +0.102 ns against its bound after the tree.
* T3: a scan shift can leave the bank turn with no bit or several set,
  which the first form kept until a core reset. The ring now takes a one in
  its first bit only after three zeros. The ring recovery test
  (``tests/run_ring_recovery.sh``) upsets the turn 20 times without a reset
  and sees the outputs equal release 1.3's again within 30 cycles (the
  latest after 26); with the old ring it fails with 1,103 mismatches after
  the window.
* R8: in the setup stage on sign-off's parasitics, a single-drive
  ``a22oi_1`` of the read-back drove 146 fF with 1.9 ns of slew, and the
  repair sized two inverters ahead of it and predicted +0.185 ns where
  sign-off found -0.017 ns. The stage now gives each driver on a path under
  the margin 50 fF of load for each unit of drive before the repair: it
  sizes buffers and inverters up and puts a buffer beside any other cell (6
  sized and 4 buffered in R9, 1 and 3 in R10).
* R10: the tile centres its side pins on its height, so the taller tile
  moved them, and with them the region's neighbor pins, 45.36 um down. The
  tile now places them as far from its north edge as the 2,268 um tile does
  (``TILE_PIN_HEIGHT``), and the region's pins are release 1.3's again.

Function
~~~~~~~~

The locked bench with the drain cases passes on the second round's RTL
at both levels, and on its synthesized and final netlists in the sign-off
runs. Coverage is 100% of lines and branches at both levels. Mutants: 29
of 30 and 20 of 20 in the tile, 29 of 30 and 20 of 20 in the region. The
survivors are the known ones of releases 1.0 and 1.3 (the comparator's
valid line and the core reset synchronizer's first stage without reset).
Every mutant drawn in the bank logic was caught (the turn without reset,
turn bits stuck or inverted at the gate enables, an enable stuck at 1, the
held energy and its selection, a bank gate's clock inverted). The ring's
new feedback term draws no mutant that the bench can see, since the ring
is one-hot from reset, so the ring recovery test stands for it.

==============================================  ====  =======  ==========
comparison                                      runs  cycles   mismatches
==============================================  ====  =======  ==========
release 3.0 against release 1.3                 18    815,336  0
a bank gate of lanes 3 and 7 enabled one turn   18    815,336  35,458 in
early (``tests/cases/diff_bank_fault.patch``,                  17 runs
``FAULT_TREE=cand``)
==============================================  ====  =======  ==========

The two-copy lock simulation now runs release 3.0's RTL by default and
passes (both STATUS registers 0, 24 accepts), and fails with a wrong east
frame (STATUS 4). The ring recovery test passes with 20 upsets of the turn
(the latest recovery 26 cycles after an upset, within the 29 allowed) and
fails on the first round's ring. Equivalence proves the synthesized and
final netlists of both levels equal to the patched RTL.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=rtu_region_lp correlation`` on run R11 (ns; the largest
differences):

==============================  =====  ======  ========  ========  =======  =======
class                           check  global  detailed  sign-off  global   detailed
                                                                   - s/o    - s/o
==============================  =====  ======  ========  ========  =======  =======
ring memory read                setup  0.596   0.626     0.621     -25 ps   +5 ps
pedestal memory read            setup  0.627   0.669     0.671     -44 ps   -2 ps
memory inputs                   setup  3.561   3.429     3.436     +125 ps  -7 ps
memory inputs                   hold   0.049   0.062     0.060     -11 ps   +2 ps
core reset release              setup  0.938   1.101     1.097     -159 ps  +4 ps
clk to pclk                     setup  3.912   3.966     3.988     -76 ps   -22 ps
pclk to clk                     setup  0.781   0.816     0.720     +61 ps   +96 ps
into the tiles                  setup  0.538   0.543     0.568     -30 ps   -25 ps
out of the tiles                setup  0.404   0.448     0.427     -23 ps   +21 ps
clock gate enables              setup  3.099   3.133     3.100     -1 ps    +33 ps
worst of all                    setup  0.404   0.448     0.427     -23 ps   +21 ps
worst of all                    hold   0.049   0.062     0.060     -11 ps   +2 ps
==============================  =====  ======  ========  ========  =======  =======

After detailed routing every class lies within 96 ps of sign-off (the APB
read-back, ``pclk`` to ``clk``), and within 159 ps at global route. On the
tile (run T4) the table lies within 73 ps after detailed routing and 95
ps at global route. The tile's pass-through paths (inputs to outputs)
read -0.464 ns in the table against sign-off's own +0.142 ns. The table
times them in the router's timer with the committed constraints, where
the constraints' helper resolves the tree latency in the pass-through
bound from a corner that is not the one loaded (11.008 ns of bound
against sign-off's 11.985 ns in T4's run, at the mean arrival of the
typical corner), so the table's figure for that class is not sign-off's.
We did not make the table read sign-off's resolved constraints, whose
loads are written in sign-off's units.

Sign-off
~~~~~~~~

``make signoff`` on a clean checkout of ``20452e4`` rebuilt every level
and gave **SIGNOFF PASS** with ``--record`` for both configurations of
release 3.0, as for the other eight (record ``f75e452``):

=================================  ============  ============
figure                             rtu_tile_lp   rtu_region_lp
=================================  ============  ============
items passed                       28            30
setup, slow, worst of all modes    +0.142 ns     +0.528 ns
hold, every corner and mode        +0.075 ns     +0.060 ns
power, typical, workload           39.40 mW      246.78 mW
clock slew at typical              137 ps        101 ps
IR drop                            0.069%        0.248%
coverage, mutants                  100%, 100%,   100%, 100%,
                                   29 of 30,     29 of 30,
                                   20 of 20      20 of 20
cells, buffers and ties aside      22,464        7,014 own
die area                           754,790 um2   6.22 mm2
=================================  ============  ============

The tile's worst setup path is a pass-through held to its bound after the
tree. The region's goals pass with 3.2 mW under 250 mW, and the tile's
with 1.1 mW under its 40.5 mW share. The figures equal those of the
development runs T4 and R11.

Project checks
~~~~~~~~~~~~~~

On the layouts of T4 and R11 (``make low-power-checks``,
``low-power-floorplan``, ``low-power-lef``):

* flat timing +0.260 ns at slow and +0.060 ns at fast, latency 2.09 to
  2.37 ns and skew 0.276 ns at slow over all 20,432 flops and memory clock
  pins (the plan expected under 0.5 ns);
* views within 12.7, 6.7 and 5.1 ps (loaded 11.0, 6.8 and 5.1 ps);
* two abutted copies +1.88 / +1.95 ns at slow and +4.73 / +0.69 ns at fast;
* TopMetal2 spacing, and the four-state simulation with gate latches that
  start unknown (527 checks, none unknown);
* the tile at 61.98% at the floorplan, 66.67% placed and 69.92% routed
  (the plan estimated 62%, 67.2% and 69.5%), chains of 542 to 543 flops in
  the tile and 2,550 to 2,554 and 92 in the region;
* the region's south band 344.4 um tall (at least 307 um), its cells 2.0%
  of its rows at placement and 5.4% in the final layout;
* the abstract equal to release 1.3's in outline, pins, layers and
  obstructions, and in supply pins but for one line: the segment of the
  west edge strip's VDD TopMetal1 strap that meets the Metal5 straps
  beside the ring memories moves 100.8 um down with the ring band
  (``flow/rtu_region_lp/abstract_allowed.tsv``). Antenna figures differ
  on 741 pins.

Not run
~~~~~~~

- The kit's whole DRC deck on the second round's GDS.
- Power at any corner but the typical one, and with any workload but the
  bench's.
- A scan shift through a real chain followed by functional operation
  without a reset; the ring recovery test forces the RTL register.
- Any try to give back the tile's clock tree power: T4's tree reached
  0.060 ns of skew with a deeper tree than T2's (insertion 1.80 to
  1.86 ns against 1.28 to 1.46 ns), and its clock tree power rose from
  4.82 to 6.34 mW, within the tile's share.
