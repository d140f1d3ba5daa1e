The 160 MHz grade (release 2.0)
===============================

The grade lays out both levels anew with ``clk`` at 6.25 ns: the tile from
release 1.0's RTL, and the region from release 1.1's RTL with the tower
mask patch applied. The plan's section "Release 2.0: the 160 MHz grade"
gives the changes to the flow, and the tile budgets note the tile's budgets
at 6.25 ns. The RTL does not change, so ``eco/grade_160`` holds no patch.
Every figure below is at the slow corner in ``func`` mode unless it says
otherwise.

Synthesis and area
------------------

Both levels were synthesized at 6.25 ns with release 1.0's script.

=========================  ====================  ====================
figure                     tile                  region
=========================  ====================  ====================
cells, 150 MHz             20,926                7,275 (release 1.1)
cells, 160 MHz             21,063                7,348
cell area, 160 MHz         379,906 um2           4,173,523 um2 with
                                                 the memories and tiles
tile at the floorplan      442,124 um2, 61.93%   
                           (budget 446,200 um2)
tile placed                481,435 um2, 67.43%
tile routed                494,996 um2, 69.33%
                           (about 499,700 um2,
                           70%)
=========================  ====================  ====================

The tile stays inside the budget of finding G2-1 at its floorplan, so it is
synthesized at the grade's own period and needs no fallback to the base
period (``make grade-floorplan``, which also holds its 62% target within
half a point).

Diagnosis at the first placement
--------------------------------

The first placement of each level ran the base's scripts with the grade's
constraints. ``make LEVEL=rtu_region_160 diagnosis`` writes the worst 20
late paths of a stage with their stages, repeaters and wire.

**Tile.** Placement with ideal clocks gave +0.141 ns. The worst 20 were all
pass-through outputs (``win_e_out_data``, ``nbr_w_data[88:95]``) against
their 0.9 ns bound, and the worst register path was +0.29 ns. Global routing
after the tree gave +0.101 ns, with hold at +0.067 ns at the fast corner, so
the tile went on to routing without a change.

**Region.** Placement with ideal clocks gave -0.429 ns, and the flow's
report at global routing, with the placement's wire estimate, -0.634 ns.
With the global route's own parasitics the worst was +0.067 ns. The paths
fell into the plan's classes as follows.

==================================  ============  =============================  ==================
class                               plan (est.)   first placement and route      fix
==================================  ============  =============================  ==================
memory read into its capture flop   -0.26 ns      +0.067 to +0.09 ns at global   capture flops at
                                                  route in the flow's RC; ring   the pins
                                                  reads through 2 repeaters at
                                                  268 to 779 um, pedestal reads
                                                  through a ``buf_1`` 266 to
                                                  497 um away
core reset release                  -0.24 ns      -0.429 ns into the memory      reset tree
                                                  enables and -0.132 ns of
                                                  recovery in the north band at
                                                  placement; a chain of up to
                                                  28 repair buffers
``clk`` and ``pclk`` crossings      -0.15 ns      +0.076 ns at global route      repair at 6.25 ns,
(TMASK select, read-back)                         (APB hold register to the      0.15 ns margin
                                                  read-back register)
tile paths                          -0.26 ns      tile +0.101 ns at global       none needed
                                                  route
``scan_en`` at the functional       not in the    -0.338 ns at global route      flow budget 1.0 ns
clocks (flow only)                  plan          into the pclk registers
==================================  ============  =============================  ==================

``scan_en`` is held by case analysis in both sign-off modes, and its paths
exist only in the flow's own constraints, which leave it free so that the
shift paths get hold repair. Its budget there was cut from 2.0 to 1.0 ns.

Runs
----

=====  =================================================  =================  ==================
run    change                                             global route       sign-off (routed)
=====  =================================================  =================  ==================
R1     base scripts, grade's constraints                  +0.067 ns          not routed
R2     capture flops after global placement, reset tree   stopped at the     not routed
       after the tree                                     tree
R3     buffers taken off the read data nets first         -0.338 ns          not routed
R4     ``scan_en`` budget, reset trunks on Metal4 and     +0.250 ns          +0.234 / +0.020 ns,
       Metal5, repair margin 0.15 ns, tree slew 0.15 ns                      then +0.234 /
                                                                             +0.031 ns after
                                                                             the hold stage
R5     reset tree nets named apart from their drivers     +0.250 ns          same as R4
R6     port nets freed for antenna repair                 as R5              +0.255 / +0.030 ns
=====  =================================================  =================  ==================

- R2 moved only 430 of the 768 capture flops: timing-driven placement had
  already put buffers on 338 read data nets, whose single load was then a
  buffer. The reset tree stopped, because a repair buffer stood between the
  synchronizer and the test mode multiplexer. Both scripts were mended to
  look through buffers.
- R3 built the reset tree of 379 buffers in three levels, after taking out
  628 repair buffers. The repair at global routing then strung up to 37
  ``buf_16`` repeaters at about 200 um along the mm-long trunks, and the
  release reached the ring's capture flops at +0.003 ns.
- R4's routed layout passed sign-off's slack at +0.234 ns, and the hold
  stage on sign-off's fast parasitics added one delay cell. Its sign-off
  extraction then failed: 379 nets named as their driving buffers had no
  parasitics, since the SPEF's name map took each name for the instance.
- R4 and R5 failed sign-off's antenna check on four ``nbr_e_data`` nets at
  ratios of 630 to 740 on Metal5. Their buffers stood 100 um from the pins,
  and the port nets, kept from repair, were kept from antenna repair too.
  R6 frees them for the antenna repair alone.

Result against the estimates
----------------------------

``make LEVEL=rtu_region_160 path-classes`` times R6 on sign-off's own
extraction at the slow corner, with the tile's sign-off views.

==================================  ============  ==========  ===================================
class                               estimate      R6          worst path
==================================  ============  ==========  ===================================
ring memory read                    -0.26 ns      +0.306 ns   ``g_memory[1]`` to ``held[18]``
pedestal memory read                -0.26 ns      +0.296 ns   ``g_memory[1]`` to ``word[96]``
core reset release into the tiles   -0.24 ns      +0.761 ns   to ``u_tile3/rst_n``
core reset release, region          -0.24 ns      +0.431 ns   to ``u_regs.cfg_wdata[6]`` (recovery)
``pclk`` to ``clk`` crossings       -0.15 ns      +0.255 ns   ``hold_addr[11]`` to ``cfg_we[3]``
``clk`` to ``pclk`` crossings       -0.15 ns      +1.698 ns   to ``u_apb.prdata[12]``
into the tiles                      -0.26 ns      +0.457 ns   ``nbr_e_data`` to ``u_tile2``
out of the tiles                    -0.26 ns      +0.774 ns   ``u_tile1`` to ``nbr_w_data[68]``
==================================  ============  ==========  ===================================

The memory clock pins see at most 122 ps of slew at the slow corner, and
each read data pin drives at most 9.1 fF. In R6 each of the 768 capture
flops stands a median of 18 um and at most 37 um (centre to pin,
Manhattan) from its read data pin, with no cell between. Paths into and out of the tiles
keep more than the 0.25 ns of finding G2-2, and the region's flow timed
them with the tile's sign-off views. No useful skew was needed.

Sign-off
--------

The sign-off command on the routed layouts (``signoff run``, default
output), before the configurations' record existed:

=========================  ===============================  ===============================
figure                     ``rtu_tile_160``                 ``rtu_region_160``
=========================  ===============================  ===============================
setup, slow                +0.075 ns (pass-through bound),  +0.255 ns
                           +0.221 ns register paths
hold, fast                 +0.072 ns                        +0.030 ns
clock latency, skew        1.28 ns, 0.160 ns                1.92 ns, 0.208 ns (own tree)
clock slew, typical        102 ps                           90 ps
power, typical, workload   51.5 mW                          298.4 mW (goal 310 mW)
static IR drop             0.073%                           0.350%
utilization                69.3% (goal 70%)                 70.5%
cells                      26,874 placed                    17,368 own, 88,106 all levels
DRC, LVS, router           0, pass, 0                       0, pass, 0
=========================  ===============================  ===============================

Every check passed at both levels except those that run the bench, which
the next section explains.

The project's checks on R6 (``make grade-checks``) all passed:

- flat timing on sign-off extraction: setup +0.253 ns slow, hold +0.028 ns
  fast, insertion 1.68 to 2.01 ns and skew 0.332 ns at slow over 20,395
  sinks, in both modes;
- views against the flat design: worst 8.1, 8.4 and 7.3 ps at slow,
  typical and fast at the constraints' point, and 8.3, 8.1 and 6.9 ps with
  150 ps on the inputs and 60 fF on the outputs;
- two abutted copies: setup +2.10 ns and hold +1.33 ns at slow, +4.59 ns
  and +0.456 ns at fast, on 98 bus pins;
- TopMetal2 spacing, and the four-state simulation (527 checks, no unknown
  control output).

``make grade-floorplan`` passed every target with the tile's chains of 541
to 542 flops and the region's of 2,545 to 2,550, and every failing case
failed. ``make grade-equivalence`` proved both final netlists equal to
their RTL, and each level's synthesized netlist was proved by its own
goals.

Release run
-----------

``make signoff`` on a clean checkout of ``d714a58`` rebuilt every level
and ECO of releases 1.0 to 1.2 and both levels of the grade, wrote the four
hand-offs and ran the sign-off command with ``--record`` on the six
configurations. The four configurations at 150 MHz passed with their
recorded figures unchanged, and the grade's two gave the figures above:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_region: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rtu_region_tower_mask: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS rtu_region_timing_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF OPEN rtu_tile_160 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF OPEN rtu_region_160 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; ...

The grade's final layouts in that run are the same as R6 (equal DEF).
Every project check of the four releases passed, and the run took 105
minutes. ``make release`` on ``e8e995a``, the commit of that record, held
the six configurations to the release bars in 65 minutes:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rtu_region: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rtu_region_tower_mask: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS rtu_region_timing_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF FAIL rtu_tile_160 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; ...
   SIGNOFF FAIL rtu_region_160 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels; ...

150 MHz against 160 MHz
~~~~~~~~~~~~~~~~~~~~~~~

Worst sign-off slack of each corner and mode in that run, release 1.2's
tile and region against the grade's, with the output checks included.

======  =======  ================  ================  ================  ================
mode    corner   tile setup        tile hold         region setup      region hold
                 150 / 160 MHz     150 / 160 MHz     150 / 160 MHz     150 / 160 MHz
======  =======  ================  ================  ================  ================
func    slow     +0.154 / +0.075   +0.225 / +0.295   +0.180 / +0.255   +0.199 / +0.135
func    typical  +0.486 / +0.389   +0.117 / +0.155   +1.513 / +1.497   +0.122 / +0.082
func    fast     +0.657 / +0.562   +0.054 / +0.072   +1.990 / +1.849   +0.077 / +0.030
shift   slow     +0.154 / +0.075   +0.225 / +0.295   +0.267 / +0.255   +0.199 / +0.135
shift   typical  +0.486 / +0.389   +0.117 / +0.155   +2.801 / +2.674   +0.122 / +0.082
shift   fast     +0.657 / +0.562   +0.054 / +0.072   +4.088 / +3.875   +0.077 / +0.030
======  =======  ================  ================  ================  ================

In ``func`` at the slow corner the grade's region has more setup slack than
release 1.2 at 150 MHz, from the capture flops, the reset tree and the
sign-off views in the flow. It has less hold slack, since its hold stage stops at
+0.03 ns where release 1.2's ECO aimed at +0.08 ns. The tile's setup
minimum is its pass-through bound of 0.9 ns.

Bench at 6.25 ns
----------------

The grade's design files run every bench at ``+period_ns=6.25``. Two runs
fail, and each sign-off configuration lists them, and the coverage, mutant
and gate-level runs that stop on them, in ``signoff/pending``.

- ``rtu_tile_160``, ``workload`` seed 1, fails in the sign-off command's
  simulator: ``hit_data of crossing 0 beat 1 is 0800000000000000, expected
  0c00000000000000`` at lock-relative cycle 28. This is a fault of the
  RTL. ``rtu_sample_in`` counts beats freely from reset, so ``first``
  pulses every four cycles before a lock. When the lock falls off that
  phase, ``rtu_window_cmp`` still holds the stale marker in ``first_line``,
  ``beat_late`` has two bits set for the first crossing, and a window's
  thresholds and masks are ORed with those of the window Q rows away. In
  this run, window (7,5) with a sum of 1,125 met its own L0 threshold of
  260 but was held to 260 OR 118 = 374 with the other window's mask bit
  set, so its L0 bit was lost. The same double selection occurs at
  6.666 ns (in ``random``, ``gaps`` and ``resets``), where the data did not
  expose it. The event-driven simulator passes this run, because the
  testbench's three ``negedge clk`` stimulus blocks share one random state
  and the two simulators run them in different orders from cycle 9,955 on.
  In the event-driven simulator the tile's ``resets`` seed 7 shows the same
  fault instead.
- ``rtu_region_160``, ``resets`` seed 7, fails in both simulators. The
  test's core reset pulse lasts 60 clk periods, 375 ns or 18.75 pclk cycles
  at 6.25 ns, while the transfers that it expects refused during the pulse
  are counted in pclk cycles. The transfer to ``801c`` starts 0.25 pclk
  cycles before ``rst_n`` rises and is refused at once, as the interface
  asks, but the checker takes it for a transfer cut by the reset and counts
  19 pclk cycles from the fall. The ID read that follows starts 2.75 pclk
  cycles after the release, when the core may serve it, and the bench
  expects a refusal. At 6.666 ns the pulse is 400 ns and both transfers
  fall inside it. The same run later meets the window comparator's lock
  fault (``4000.. expected c000..``).

The testbench is locked for this release, and the grade keeps release
1.1's function cycle for cycle, so neither is mended here. A change that
clears the older ``first_line`` bits on the first valid sum of a lock made
every tile run of the grade pass in both simulators in a trial outside the
project. It was not checked against a lock that starts within eight cycles
of the last one's end, and was not taken into the RTL.

Abstract
--------

``make grade-lef`` compares the grade's hand-off LEF with release 1.2's.
Every line but the antenna figures is equal, so the outline, pins,
obstructions, layers and supply pins do not change. The antenna figures of
750 of the 768 pins differ: the partial metal areas of 743 pins, the
maximum area ratios of 460, the gate areas of 147 and the diffusion areas
of 116. They differ because they come from the grade's own wires and buffers between
each pin and the first cell, so ``cmp`` does not show the files equal.
The tile's own abstract of the grade equals release 1.0's in the same way:
every line but the antenna figures, which differ on 1,031 of its 1,062
pins. Equal figures would need release 1.0's port buffers, with their sizes and
places, and the 6,778 wire segments of its 766 port nets to be taken into
the grade's layout unchanged. We did not try that in this release, and the
byte-for-byte target stays open (``grade_lef_antenna`` in the pending
list).

Release 2.1
-----------

Release 2.1 lays out the grade's region again from release 1.3's RTL (the
tower mask and lock phase patches applied). The tile keeps release 2.0's
netlist and layout, and both configurations run the patched bench at
6.25 ns. The new logic is five flops and about fifty gates, yet release
2.0's flow missed setup on it by 0.47 ns at sign-off, so the flow took the
fixes below before it closed. Figures are sign-off's on the routed layout
after the hold stage, at the slow corner for setup and the fast corner for
hold.

=====  ===================================================  ==========================================
run    change                                               sign-off (routed)
=====  ===================================================  ==========================================
R1     release 2.0's flow on the new RTL                    -0.474 ns (tile 3's ``rst_n``), -0.265 ns
                                                            out on ``nbr_w``, -0.185 ns in ``shift``
R2     tile reset pins joined to the tree's root through    -0.236 ns: hold repair downsized the
       the inverter pairs that placement repair put          driver of a 212 fF net
       before tile 3
R3     clock tree slew aim 0.18 ns (trial)                  +0.017 ns, with about 1 ns of hold
                                                            padding on the read-back paths
R4     the flow's hold repair leaves the paths out of the   recovery -0.219 ns: the reset tree
       tiles to the hold stage on sign-off's parasitics     reached a flop 1.5 mm from its root over
                                                            about 6 mm of wire
R5     upper reset tree buffers placed at the load nearest  recovery +0.270 ns, a readout path with
       to the root                                          weak gates on long wires -0.015 ns
R6     setup repair margin 0.15 to 0.25 ns                  +0.150 ns
R7     clock tree settings back to release 2.0's            +0.232 ns, but four ring memories on one
                                                            ``inv_4`` leaf at 214 ps of clock slew
R8     inverters that drive memory clock pins made          +0.239 / +0.037 ns
       ``inv_16``
=====  ===================================================  ==========================================

The cause of R1 was the tile reset pins' place in the reset tree. Timing
repair at placement had put tile 3's ``rst_n`` behind an inverter pair,
and the reset tree then hung it on a deep leaf. In R4 the flow's hold
repair stopped timing the paths out of the tiles (a ``set_false_path
-hold`` in the flow's own hook after the clock tree, which sign-off does
not read). At the fast corner the flow's nominal RC puts the tiles' clock
pins about 0.2 ns further ahead of the region's registers than sign-off's
extraction, so it padded those paths for hold misses that sign-off does
not see. Sign-off and the hold stage still time them: the hold stage added
no cell in R8, and sign-off's hold is +0.037 ns. ``make grade`` rebuilt R8's
layout exactly.

==========================================  ======================  ======================
figure                                      release 2.0             release 2.1
==========================================  ======================  ======================
setup, ``func`` / ``shift``                 +0.255 / +0.255 ns      +0.239 / +0.346 ns
hold, fast                                  +0.030 ns               +0.037 ns
power, typical (goal at most 310 mW)        298.4 mW                298.9 mW
clock latency, skew, slew (typical)         1.92 ns, 0.208 ns,      1.97 ns, 0.285 ns,
                                            90 ps                   129 ps
memory clock slew                           at most 122 ps          at most 96 ps
IR drop                                     0.350%                  0.350%
utilization, cell area                      70.5%, 335,187 um2      70.6%, 339,928 um2
memory reads, ring / pedestal               +0.306 / +0.296 ns      +0.326 / +0.239 ns
reset into the tiles / region recovery      +0.761 / +0.431 ns      +1.256 / +1.552 ns
``pclk`` to ``clk`` crossings               +0.255 ns               +0.346 ns
flat check, setup / hold                    +0.253 / +0.028 ns      +0.238 / +0.037 ns
flat insertion delay, skew                  1.68 to 2.01, 0.332 ns  1.84 to 2.18, 0.341 ns
views, slow / typical / fast                8.1 / 8.4 / 7.3 ps      30.4 / 18.6 / 13.6 ps
two copies, slow (setup / hold)             +2.10 / +1.33 ns        +2.47 / +1.12 ns
two copies, fast (setup / hold)             +4.59 / +0.456 ns       +4.71 / +0.399 ns
chains on ``clk``                           2,545 to 2,550          2,546 to 2,550
antenna figures that differ from 1.2        750 of 768 pins         740 of 768 pins
tile bench, coverage, mutants               stopped by the fault    pass, 100% / 100%, 27 of 30, 20 of 20
region coverage, mutants                    stopped by the fault    100% / 100%, 29 of 30, 20 of 20
==========================================  ======================  ======================

The views now differ from the flat design by up to 30.4 ps at the slow
corner (worst on ``smp_valid`` hold), against 8.1 ps in release 2.0,
within the 50 ps bound. The clock tree still cannot keep its 0.15 ns slew
aim in this placement and builds for about 2.6 times it, so only the
memory clock leaves are corrected. The 0.25 ns setup margin costs about
4,700 um2 (1.4%) and 0.6 mW. The kit's whole DRC deck was not run on
release 2.1's GDS.
