Region trigger unit plan
========================

The region trigger unit (RTU) is a hard macro in IHP SG13G2 that runs the
calorimeter trigger for 8 eta columns by R phi rows of towers at 150 MHz. The
chip abuts four copies in a row along eta. Each copy filters its towers, sums
every 4x4 window anchored in it, and reports the windows that pass their L0
or L1 threshold and are local maxima. It also keeps the kept Et of the last
128 crossings and reads one crossing out for each L1 accept.

The ports, registers, cycle timing and the function are specified in the
Region trigger unit interface note. This plan covers how the unit is built.
The sizing parameter is ``PHI_ROWS`` (R) in package ``rtu_pkg``. It is 12 or
16, so that a crossing splits into four beats of Q = R/4 whole rows.

Levels
------

=========  ==============  =================  ======
level      module          signal layers      copies
=========  ==============  =================  ======
top        ``rtu_region``  Metal1 to Metal5   1
tile       ``rtu_tile``    Metal1 to Metal4   4
=========  ==============  =================  ======

Tile k owns columns 2k and 2k+1 and all their windows. The top holds the
sample input, pedestal feeders, ring buffer, readout, hit-map output and the
APB registers.

Units
-----

====================  =====  ==================================================
unit                  level  module
====================  =====  ==================================================
sample input          top    ``rtu_sample_in``: input registers, lock, beat and
                             crossing counters, slot
pedestal feeder       top    ``rtu_pedestal``: one memory per tile, subtract and
                             clamp
ring buffer           top    ``rtu_ring``: two memories per tile, write schedule,
                             reads for the readout
readout               top    ``rtu_readout``: accept handling, 16 beats
hit-map output        top    ``rtu_hit_out``: two register stages to the pins
APB and registers     top    ``rtu_apb`` (``pclk``) and ``rtu_regs`` (``clk``)
filter engines        tile   ``rtu_filter``: FIR history, multiply-add, shift,
                             saturate, time peak
sliding-sum array     tile   ``rtu_window_sum``: Et store, row and window sums
window comparators    tile   ``rtu_window_cmp``: 7-row maxima, thresholds,
                             masks, local maximum, hit bits
tile configuration    tile   ``rtu_tile_cfg``: WIN registers and read-back
wrappers              both   ``rtu_sram_256x64``, ``rtu_clock_gate``,
                             ``rtu_sync``, ``rtu_reset_sync``
====================  =====  ==================================================

Pipeline
--------

Cycles count as in the interface note, from crossing m's beat b on the sample
pins in cycle 4m + b. The table gives the cycle in which each register holds
beat b. The time-peak test makes crossing n's kept Et wait for crossing
m = n + 1.

=========================================  =====  ============
register                                   level  holds in
=========================================  =====  ============
sample input (and ``l1a``)                 top    4m + b + 1
pedestal memory read, samples delayed      top    4m + b + 2
pedestal read data flop                    top    4m + b + 3
subtract and clamp                         top    4m + b + 4
tile sample input, start of the history    tile   4m + b + 5
FIR taps 0, 1 and 4 summed                 tile   4m + b + 6
FIR taps 2 and 3 added                     tile   4m + b + 7
shift, saturate, peak test: K(n)           tile   4n + b + 12
east input and own K aligned               tile   4n + b + 13
row sums across four columns               tile   4n + b + 14
previous beat's row sums                   tile   4n + b + 15
window sums S                              tile   4n + b + 16
7-row maxima, order 1, 2, 3, 0             tile   4n + 19 to 4n + 22
window data from other tiles               tile   4n + 20 to 4n + 23
hit bits                                   tile   4n + 21 to 4n + 24
tile hit output, order 0 to 3              tile   4n + b + 25
hit stage                                  top    4n + b + 26
hit output register                        top    4n + b + 27
=========================================  =====  ============

Beat 0 of a crossing reads its pedestal with the slot that the same beat
carries, so the samples wait two cycles for the memory (a register stage and
the memory's clock-to-output, 5.15 to 5.45 ns at the slow corner).

The window sums of beat b need rows of beat b+1. Each row is first summed
across the four columns of a window, and the row sums of a beat are then
added along phi once the next beat's rows are in. Beat 3 uses the first
three rows of the crossing's beat 0, held in a register. Summing across
columns first saves about 270 flops against strip sums per column.

The 7-row maximum of a row needs the window sums of the beats before and
after it, and beat 0 needs beat 3, so maxima leave in the order
1, 2, 3, 0 and the hit bits are put back in order before they leave the tile.

Neighbor chain
--------------

Every tile registers the three columns to its east in one cycle,
4n + b + 13, whether they come from the next tile or, for tile 3, from the
east copy. This holds because each tile passes the first column of its east
input through to its west output without a register, and the top adds no
register on the neighbor bus. Tile 0's west output is the region's
``nbr_w_*`` and tile 3 takes ``nbr_e_*``. A registered hop between copies
would make tile 3 see its columns a cycle or more after tiles 0 to 2, and no
setting inside identical tiles could make one crossing's columns meet.

The cost is one combinational path across a tile: from the east tile's K
register, through 40 um of channel and 320 um of tile, to the next tile's
input register, and at the copy edge to the pins. At the region this path
has 3.1 ns after the 3.3 ns output budget.

Window data use the same scheme in both directions. A tile needs the 7-row
maxima of columns up to three away, so of the tiles up to two away.

Memories
--------

All twelve memories are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x
118.78 um, single port, pins on one long edge) behind ``rtu_sram_256x64``.
``A_DLY`` is tied high and the BIST inputs are tied inactive. Every
``A_DOUT`` bit goes straight into a flop at the memory's pins.

Pedestal memory k serves tile k. The feeder reads one word every cycle while
the lock is held, at address 4s + b. APB reaches the memory only with
``run`` clear and the lock ended, so the two never meet. A PED write uses the
bit mask to write one half of a word.

Ring memories 2k and 2k+1 serve tile k. Beat b of crossing n is written at
address 2(n mod 128) + b/2 of memory 2k + (b mod 2), in cycle 4n + b + 13.
The even memory is therefore written in cycles 1 and 3 modulo 4 and the odd
one in cycles 2 and 0. The readout reads beat b of a tile in a cycle equal
to b + 2 modulo 4, which is always a free cycle of that memory. Reading
starts in a cycle equal to 2 modulo 4, and the 16 beats run tile by tile
without a gap. The read data flop holds a beat in cycle r + i + 2, and the
output register in r + i + 3.

Registers that drive memory inputs have no asynchronous reset, and the
memory enables are cleared synchronously while the core reset is asserted.
An asynchronous clear inside the memory's hold window (0.85 to 1.1 ns at the
slow corner) would write a wrong word that survives the reset.

Clocks and resets
-----------------

=========  ===========  =====================================================
clock      period       domain
=========  ===========  =====================================================
``clk``    6.666 ns     everything but the APB front end, 25 MHz in shift
``pclk``   20 ns        APB front end, asynchronous to ``clk``, 25 MHz in shift
=========  ===========  =====================================================

Each reset asserts asynchronously and is released by a two-flop synchronizer
in its own domain (``rtu_reset_sync``). ``test_mode`` bypasses the
synchronizer so that scan controls the reset directly. The tile takes the
region's released core reset and has no synchronizer of its own.

The APB front end (``rtu_apb``) holds address, data and direction in
``pclk`` registers without a reset and raises a request level. ``rtu_regs``
sees it through a two-flop synchronizer, performs the access in one cycle
and raises an acknowledge level, which returns the same way. ``pready``
rises when the acknowledge arrives, and the request falls. A second
synchronizer brings the core's ready state into ``pclk``, so that an access
during a core reset ends at once with ``pslverr``, and a third brings the
``run`` bit for the quick refusal of pedestal accesses.

Scan and clock gating
---------------------

Every flop is on a scan chain. The tile has chains 0 to 7. In the region,
chain j (0 to 7) runs through tiles 0 to 3 and then the top's own ``clk``
flops, and chain 8 holds the ``pclk`` flops. Scan ports are declared in the
RTL, where each tile's ``scan_out`` is tied low and the top's chains are
joined straight through. Scan insertion fills them.

Clock gates (``rtu_clock_gate`` around ``sg13g2_slgcp_1``, test enable from
``scan_en``) sit on the window thresholds and masks, the region's
configuration registers and the readout's memory read flops.

Floorplan
---------

The outline is 1,440 by 4,320 um (6.22 mm2, aspect 3:1). Each tile owns a
vertical stripe, so data flows from north to south and eta runs west to east.
The bands follow from the tile's height, which comes from synthesis.

======  ================  ========================================================
band    y (um)            contents
======  ================  ========================================================
north   3,528 to 4,312    per stripe one pedestal memory turned to stand 784 um
                          tall at the stripe's west edge, its pins facing east
                          to the input registers and subtractors
tiles   1,239 to 3,507    four tiles of 320 x 2,268 um, 40 um channels, 20 um
                          to the east and west edges
ring    435 to 1,220      per stripe two turned ring memories, pins facing an
                          80 um channel between them that holds the write
                          registers and read flops
south   0 to 435          readout, hit-map output, APB, registers, L1 accept
======  ================  ========================================================

The tile's outline is derived from its netlist at 62% utilization and a
width of 320 um, so that four tiles, three 40 um channels and two 20 um edge
strips fill the 1,440 um width. At 16 rows the first synthesis of the tile
held 4,339 flops (212,584 um2, before the swap to scan flops) and 16,650
other cells, which gave a height of 2,268 um. The largest 3:1 outline under 7 mm2 is
1,527 x 4,583 um, which would allow a tile of about 340 x 2,620 um, or
0.55 mm2 of cells at 62%. The tile is well inside that, so ``PHI_ROWS``
stays at 16.

Soft placement blockages cover the channels and the edge strips, so that
the channels stay free for the nets between the north band and the bands
below, and the neighbor ports' buffers are moved next to their pins.

The tiles own Metal1 to Metal4. Top nets that run north to south use the
channels, and the top's Metal5 runs east to west. The grid has Metal1 rails
and Metal4 straps in the tile, with supply pins on Metal4. The top has
Metal1 rails and Metal4 straps in its own rows, Metal5 straps east to west
across the tiles, and TopMetal1 straps north to south that are the macro's
supply pins. Nothing is drawn on TopMetal2.

The turned memories' Metal4 supply pins run east to west, along the Metal5
straps, so the Metal5 straps stop at the memories and the TopMetal1 straps
reach the pins through stacked vias. At a 30 um TopMetal1 pitch a strap of
each net crosses the pin group near the memory's pin edge. The stacked
fallback with unturned memories was not needed. Static IR drop is shared as
1.0% in the tile and 1.0% in the top.

``clk`` enters at the middle of the north edge. The top tree drives the four
tile clock pins, the north band, and a spine down the middle channel to the
ring and south bands, balanced against the tile latency in the tile's views.

Size
----

The requirements estimate 26,000 cells for each tile and 24,000 of the
top's own, about 128,000 in all. The frozen design measures as follows
(synthesis of ``ea0edac``, placement and routing of the layouts signed off
in the run record Sign-off; macros and fill cells are not counted):

=========  ===========  =========  ==============================
level      synthesized  placed     routed
=========  ===========  =========  ==============================
tile       20,926       24,942     26,637
top        6,121        13,186     16,403 (after the hold ECO)
macro      89,825       112,954    122,951 (four tiles and top)
=========  ===========  =========  ==============================

The placed count is taken after placement repair, the routed count after
the clock tree, hold repair and antenna diodes. The tile grows by 27% from
synthesis to routing. The top more than doubles, mostly by repair on wires
that cross the 4.3 mm outline (6,571 buffers and inverters in the routed
top) and by 581 antenna diodes on nets into the tiles.

The top's own logic is well under its estimate because all of its storage
is in the twelve memories and its datapath runs at the beat rate. The
samples arrive as 32 towers a cycle, so the pedestal subtraction and the
ring write handle 32 towers at a time, not 128. What remains in
flops is the 320-bit input register, the pedestal and ring pipelines, the
readout and hit-map output registers and the APB and configuration
registers, 2,983 flops in all. We did not pad the design to reach the
estimate.

RTL freeze
----------

The RTL is frozen at commit ``ea0edac``, after the first full sign-off runs
of both levels, with line and branch coverage at 100%. A later RTL change
needs a reason from a report, a review or a failing test.

The frozen design gives the outline derived above: a tile of 320 x 2,268 um,
four tiles with 40 um channels and 20 um edges in a region of 1,440 x
4,320 um (6.22 mm2, aspect 3:1).

The tile's utilization target of 62% is held at the floorplan. There it is
the area of the standard cells that enter placement (scan flops and tie
cells included, no tap or fill cells) over the core area of 315.84 x
2,260.44 um. The floorplan check holds it to 62% within half a point and
prints the later figures beside it, with the same cells over the same core:

===========  ===========  ===============  ===============================
stage        utilization  cells (um2)      layout
===========  ===========  ===============  ===============================
floorplan    61.74%       440,783          after the scan flop swap
placed       66.67%       475,993          after placement repair
routed       68.71%       490,576          clock tree, hold repair, diodes
===========  ===========  ===============  ===============================

The frozen RTL synthesizes to 4,333 flops and 16,593 other cells, slightly
fewer than the first synthesis above, which is why the floorplan figure is
just under 62%. The placed tile is also held below 70%, where routing on
four metal layers starts to fail.

Release 1.1: tower mask ECO
---------------------------

Release 1.1 adds the tower mask of the interface note (TMASK0 to TMASK3) as
a functional ECO on release 1.0's final routed database, the layout after
its hold ECO. The tile, the ports, the pins and the outline stay as
released, and everything above this section describes release 1.0, which
``make`` still builds and signs off unchanged.

Logic
~~~~~

===========================  ======  ==============================================
part                         band    logic
===========================  ======  ==============================================
decode                       south   TMASK decoded in ``rtu_regs`` from the full
                                     address (``hold_addr[15:4]`` = 0x002), and in
                                     the APB front end as a mapped address
write strobe                 south   ``start && hold_write && is_mask``, not gated by
                                     the PED guard, with ``hold_addr[3:2]`` as select
mask registers               north   128 flops in ``rtu_tower_mask`` beside the
                                     subtractors, loaded from the hold data lines
                                     that already reach the pedestal memories
lane mask                    north   32 flops, the beat's mask bit of each lane,
                                     selected one stage ahead by the input register's
                                     beat
sample clear                 north   320 AND gates ahead of the second sample delay,
                                     so the subtract and clamp stage is unchanged
read-back                    north   128-to-32 mux by ``hold_addr[3:2]``, then 32
                                     nets to the read data flops
read join                    south   one OR gate ahead of each released read data
                                     flop, fed by ``mask_read``
===========================  ======  ==============================================

Two nets of the patched RTL carry ``keep``: ``mask_rdata``, so that the
select of a read stays in the south band beside the read data flops, and
``mask_read``, so that the ECO finds each read data flop's new function as
its released function ORed with that net and adds one gate.

ECO stage
~~~~~~~~~

The RTL, model and bench changes stand as patches in eco/tower_mask, which
``make tower-mask-source`` applies to a copy of the tree. ``make
tower-mask`` then builds the ECO from release 1.0's database:

1. The patched RTL is synthesized with the release's script and settings.
2. The patch is computed by ``flow/common/eco_patch.py`` on the released
   and patched netlists. Every register, memory and tile input is an
   endpoint, paired by name. Random simulation of both netlists from the
   same register and input values finds the endpoints whose function
   changed, and a solver (z3) proves the others equal. Each changed
   endpoint then gets the smallest repair that fits: a join gate where its
   new function is its old one ORed with a kept net, a rewire of the
   inputs that differ where the released driver has the new driver's
   function up to four levels back, or else the copy of its fan-in cone.
   A cone reuses a released net wherever the solver proves one equal,
   and released cells that drive nothing afterwards are removed.
3. New registers join the clock tree through copies of a nearby leaf
   inverter, one for each group of eight, placed on the leaf's parent net.
   Released nets that new cells read from afar, or that several new cells
   read, get one new buffer where the released net comes nearest.
4. The scan chains of the released layout are read from its netlist. Each
   new register goes after its nearest released flop on the path, and the
   path is cut again into eight equal chains, so that only the chain
   boundaries and the new flops' neighbours change.
5. The new cells are placed by the global placer from their start spots
   with every released cell locked, legalized, and the patch is made a
   second time from those spots, so that twins, buffers, clock leaves and
   chain places follow the real placement.
6. Design and setup repair run with released cells locked and held at
   their sizes, the nets whose pins changed lose their wires, and only
   those are routed again. Antennas are repaired, fill is placed, and hold
   is repaired on the sign-off command's fast-corner extraction as in the
   release.

Sign-off of the ECO has its own configuration with the same limits and a
``[frozen]`` table against the released layout that keeps ports, pins, pin
order, outline and placement. The removed cells stand as its exceptions in
a list that ``make tower-mask-frozen`` writes from the patch, and CI fails
where that list and the patch differ.

Release 1.2: timing ECO
-----------------------

Release 1.2 keeps release 1.1's function and adds margin to it, as an ECO
on release 1.1's final database. It adds buffers and delay cells only, so
logic, ports, pins, outline and every released cell's place and size stay
as in release 1.1, and release 1.1's RTL, bench and synthesis serve it.
``make timing-eco`` times release 1.1's layout on sign-off's extraction,
the region alone and flat with its tiles, and picks the fixes:

* a ``buf_4`` or ``buf_8`` beside each gate, flop or weak repeater that
  takes 0.28 ns or more to drive a net of 25 fF or more on a path under
  +0.25 ns at the slow corner,
* a ``dlygate4sd1_1`` in front of each endpoint under +0.08 ns at the fast
  corner, all of which are memory inputs.

The new cells are legalized around the locked released cells, and only the
nets whose pins change are routed again. The ECO's own sign-off
configuration has a ``[frozen]`` table that keeps logic and placement
besides ports, pins, pin order and outline, and its final netlist is
proved equal to release 1.1's patched RTL.

Release 2.0: the 160 MHz grade
------------------------------

A chip that takes crossings at 40 MHz needs the macro at 160 MHz, where a
crossing still spreads over four core cycles. Release 2.0 is that grade: a
new layout of both levels with ``clk`` at 6.25 ns, release 1.1's function
and release 1.2's abstract. Releases 1.0 to 1.2 stay as they are, with
their own sources, scripts and figures.

=========================  ======================================================
item                       grade
=========================  ======================================================
levels                     ``rtu_tile_160`` and ``rtu_region_160`` (builds,
                           constraints and sign-off configurations); the modules
                           stay ``rtu_tile`` and ``rtu_region``
function                   release 1.1's RTL (the tower mask patch applied),
                           cycle for cycle; no further RTL change
clocks                     ``clk`` 6.25 ns in ``func``, ``pclk`` 20 ns, both
                           40 ns in ``shift``
region port budgets        ``smp_*`` and ``l1a`` in 2.85 ns, ``nbr_e_*`` in and
                           ``nbr_w_*`` out 3.10 ns, ``hit_*`` and ``ro_*`` out
                           3.40 ns, APB 8 ns, scan 10 ns in ``shift``
crossings and resets       ``set_max_delay`` of one ``clk`` period, 6.25 ns
tile budgets               scaled from 6.666 ns, in the tile budgets note,
                           section "The 160 MHz grade"
tile                       outline 320 x 2,268 um and pins as in release 1.0
region abstract            equal to release 1.2's in pins, obstructions, layers
                           and supply pins
=========================  ======================================================

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The shorter period takes 0.416 ns from every path of release 1.2. We put
these changes into the grade's flow, so that none of them needs an ECO:

* The region's flow times the tiles with their sign-off views, written
  from the routed tile with sign-off's extraction of each corner, so that
  its repair sees the tiles as sign-off does. The flow's own views had
  been up to 0.22 ns fast through the tiles.
* Each memory read data pin drives its capture flop directly. After global
  placement the flop is moved beside its pin, into the 80 um channel
  between two ring memories or beside a pedestal memory's east edge,
  the buffers that timing-driven placement had put on the read data nets
  are taken out, and the nets are kept from repair.
* The released core reset is built again after the clock tree as a tree of
  its own: the chain of repair buffers is removed, the tiles' reset pins
  get a branch of their own, the other loads are grouped by location eight
  at a time, and the nets above the leaves are kept on Metal4 and Metal5.
* The clock tree aims at a slew of 0.15 ns, where the base aims at 0.2 ns,
  because the memories' access time grows with the slew at their clock
  pin.
* Repair keeps 0.15 ns of setup slack in hand, for the capacitance that
  sign-off extracts above the flow's nominal rules at the slow corner.
* The hold stage on sign-off's fast-corner parasitics after routing stays
  as it is at 150 MHz (``7_eco``), since hold does not depend on the
  period.

The TMASK and read-back nets are repaired as any other net at 6.25 ns, so
they get their repeaters in the flow. A useful skew on the memory clocks was
kept as a fallback and was not needed.

``make grade`` builds both levels, ``make grade-handoff`` their hand-off,
and ``make grade-checks``, ``grade-floorplan``, ``grade-equivalence`` and
``grade-lef`` run the project's checks on them. The runs are recorded in
the run record of the 160 MHz grade.

Release 1.3: lock phase fix
---------------------------

Release 1.3 mends a function fault that the grade's bench found and that
releases 1.0 to 1.2 all carry. It is a functional ECO on release 1.2's
final region database, made by release 1.1's method. The tiles, ports,
pins, outline and abstract stay as in release 1.2.

Cause
~~~~~

Every unit after the sample input stage frames its beats by the beat 0
marker ``first`` that travels with them. Releases 1.0 to 1.2 raise the
marker every fourth cycle from the core reset, whether the lock is held or
not, and an acquire restarts the count. A lock taken one to three cycles
after a free-running marker therefore puts two markers within four cycles
into the tiles, and so does a new lock taken while the markers of the last
one are still in flight. The window comparator then selects two beats at
once in ``beat_late`` and ``beat_hit``. A window's thresholds and masks are
ORed with those of the window Q rows away, and two held hit beats are ORed.
The run record Lock phase fix (release 1.3) shows where this reaches
the pins.

Marker and lock rule
~~~~~~~~~~~~~~~~~~~~

The tiles must see markers exactly four cycles apart, or none. The sample
input stage now keeps to this rule:

* No marker is sent after a core reset until the first lock.
* Beat 0 of every locked crossing is marked.
* When the lock ends, beat 0 of 8 more crossings is marked in the lock's
  phase (the drain). Their beats enter as zero and are not valid at any
  output.
* ``smp_valid`` and ``smp_first`` are ignored during the drain. A new lock
  is taken only after it, in whatever phase the pins give.

Every lock therefore starts with a zero filter history, after a core reset
and after ``run`` is cleared and set again alike.

With no markers outside a lock, an unlocked copy would flag every correct
beat 0 of a locked east copy. ``STATUS.nbr_frame_err`` therefore counts a
mismatch only in the cycles in which the copy's own crossings are valid.

Drain length
~~~~~~~~~~~~

Let e be the last locked crossing, whose last sample beat is on the pins
in cycle 4e + 3. After that cycle each unit that frames beats still needs
a marker or zero samples from the drain, or needs the next lock held off:

=====================  ==============================================  =========  ======
unit                   needs after 4e + 3                              until      cycles
=====================  ==============================================  =========  ======
window sum             marker of e + 1, for the beat 3 wrap of e       4e + 4     1
filter, time peak      zero samples of e + 1, which K(e) compares      4e + 7     4
                       with
window comparator      marker of e + 2, which releases hit beat 3 of   4e + 8     5
                       e, and no marker between
readout                no ring write of a new lock (cycle L + 13)      4e + 8     5
                       before the last read of an accept in e (cycle
                       4e + 21)
filter history         zero samples in the 16 history stages and the   4e + 23    20
                       crossing before them, for E(0) and E(-1) of
                       the next lock
=====================  ==============================================  =========  ======

The ring frames valid beats only. The pedestal feeder, the neighbor
outputs and the hit output only delay the marker. None of them needs a
drain.

The filter sets the minimum at five crossings. We drain 8 crossings (pin
cycles 4e + 4 to 4e + 35), so that crossing e + 1, which the time-peak
test of e reads, has also left the hit pins (4e + 34) before a new lock
enters. That is 12 cycles more than the filter needs, and one cycle more
than crossing e + 1 needs. A three-bit count holds the drain.

ECO scope
~~~~~~~~~

* In the sample input stage 22 registers take a new function: ``hold``,
  the beat count (2), the crossing count (7), the slot (6), and ``keep``,
  ``locked``, ``first``, ``beat`` (2) and ``start`` of the input register.
  The drain adds four flops, a flag and its three-bit count. ``xing`` and
  the sample data stay as released.
* The pedestal read request and address stay on the released acquire
  term, so the 40 memory input registers of the pedestal feeder and their
  nets across the north band stay as released. A pedestal read during the
  drain is harmless. It needs ``run`` set, which refuses APB pedestal
  access, and the word it reads meets only beats that enter as zero.
* In the region the flop of ``STATUS.nbr_frame_err`` takes the qualifier,
  and one new flop (``own_valid``) delays tile 3's kept valid by a cycle,
  as the tiles' frame flags are delayed.
* The tiles' RTL, netlists, abstracts, GDS and views stay as released. The
  tile configurations of releases 1.3 and 2.1 run the bench, coverage,
  mutants and gate-level simulation with the patched sources and bench on
  their unchanged tile netlists.

We estimate 30 to 80 cells: the five flops, the cones of the changed
registers made again, taps, chain joins and clock leaves. The net from tile
3 to the frame check runs about 2.5 mm to the south band and may take up to
20 repeaters, so the goal ``cells_added`` is 100. The cones that the patch
replaces are removed, and no released cell moves or changes size.

The patches stand in eco/lock_phase and apply after those of
eco/tower_mask. ``make lock-phase-source`` builds the patched tree and
``make lock-phase`` the ECO. Its sign-off configuration has a ``[frozen]``
table against release 1.2's final layout.

Release 2.1
~~~~~~~~~~~

The 160 MHz grade takes the same patches as release 2.1. Its database was
never handed off, so its region is built again through the grade's own
flow from the patched RTL instead of by an ECO, and must meet every goal
that release 2.0 met. The grade's tile keeps release 1.0's RTL.

Release 3.0: low-power base
---------------------------

Release 3.0 is the 150 MHz block laid out again from release 1.3's function
with less power at the bench's workload. The ports, pins, abstract,
latency, throughput, reset behaviour and register map stay as in release
1.3, and so does every output in every cycle. The specification asks for
at most 250 mW at the typical corner, from release 1.3's 279.5 mW.

Where the power is
~~~~~~~~~~~~~~~~~~

Release 1.3's sign-off power, broken down by ``flow/common/power_breakdown.py``
over the power item's own table of instances and the final netlists, in
the workload window of the bench (typical corner, mW). Registers include
their clock pins. Cells without a name of their own are counted to the
unit of the registers that they feed.

=====================  ==========  =========  =============  ========
tile unit              clock tree  registers  combinational  total
=====================  ==========  =========  =============  ========
filter                 2.73        18.18      3.95           24.86
window comparator      1.30        8.36       5.93           15.60
window sum             0.50        4.25       1.02           5.77
configuration          0.16        0.19       0.00           0.35
neighbor chain         0.00        0.01       0.13           0.13
clock root             1.33                                  1.33
tile                   6.03        30.98      11.03          48.05
=====================  ==========  =========  =============  ========

=====================  ==========  =========  =============  ========
region unit            clock tree  registers  combinational  total
=====================  ==========  =========  =============  ========
sample input           0.30        3.20       0.74           4.24
pedestal feeder        2.01        13.69      1.78           17.48
ring                   0.71        3.26       1.44           5.41
readout                0.11        0.66       0.08           0.84
hit output             0.21        0.88       0.04           1.13
APB and registers      0.30        0.77       0.25           1.31
ports and tile inputs  0.07        0.02       0.33           0.42
clock root             3.50                                  3.50
pedestal memories                                            29.91
ring memories                                                22.96
four tiles                                                   192.21
region                                                       279.51
=====================  ==========  =========  =============  ========

Leakage is 6 uW in the tile and 7 uW in the region. The sign-off command
counts each tile at the power of its own run, which is tile 0 of the
region's bench, so the region's figure is four times that tile.

The memories are at their floor. Each is enabled only on an access, and
the workload reads every pedestal word and writes every ring beat that
the function needs. The region's own registers carry samples that change
in every cycle. The tiles hold 69% of the power, and their 4,333 flops take
about 31 mW of each tile's 48 mW. The 832 configuration flops behind the
WIN gates take 0.02 uW each. Each of the other 3,501 runs on the free
clock and costs about 6.4 uW at its clock pin, whether its data move or
not. The history of the filter (1,280 flops, 11.5 mW) shifts every sample
through 16 stages, and the time-peak stages (288 flops, 2.6 mW) through
four.

Measures and what they cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's outline comes from its netlist at 62% and 320 um, and may be at
most 2,268 um tall. The floorplan check holds 62% within half a point, so
the tile holds at most 446,200 um2 of cells at the floorplan (scan flops
included). Release 1.3's netlist made again gives 441,252 um2, which
leaves about 4,900 um2.

We estimated each measure from the table above, counting only flops on
the free clock, and then built each candidate's tile through the flow and
ran the sign-off power item on it (trial layouts, one run each, with the
flow's parasitics of the time). The region's figure is four tiles plus the
memories and the region's logic (87.3 mW).

==========================================  =============  ==========  =========  ===========  ==========
measure (per tile)                          estimate       tile, run   area at    utilization  region,
                                                                       floorplan  at 2,268 um  estimate
==========================================  =============  ==========  =========  ===========  ==========
release 1.3                                                48.05       441,252    61.8%        279.5
gates for enable muxes (204 flops), the     -1.8           46.38       440,150    61.7%        272.8
neighbors' window maxima on their valid
(288 flops), ring write data on valid
as above, time-peak stages in four          -2.7           45.61       445,313    62.4%        269.7
entries loaded in turn (288 flops at 1/4)
history in two lines of spans (800 flops    -6.9           44.09       453,409    63.5%        263.7
at 1/2, 320 two-way selections)
history and time-peak stages in two         -8.0           41.60       455,000    63.7%        253.7
banks (1,568 flops at 1/2)
history and time-peak stages in four        -12.0          37.93       464,400    65.0%        239.0
banks (1,568 flops at 1/4, 392 four-way
selections)
==========================================  =============  ==========  =========  ===========  ==========

Only the four-bank history reaches 250 mW. Its selections sit in front of
the multipliers, and synthesis rebuilds the multiply-add around them, so
the tile grows by 23,000 um2, three times the selections' own cells. It
would stand at 65.0% at the floorplan and 73% placed, against 62.5% and
70%. The two-bank and span forms miss 250 mW as well as the outline. We
therefore cut the history back first, as the measure that saves least
power for its area that fits, and release 3.0 carries the gates for enable
muxes, the neighbor maxima and ring write data gates, and the time-peak
stages in four entries. Its region is estimated at 270 mW. The
configurations hold the specification's 250 mW as the region's goal and
40.5 mW as the tile's share of it, so both runs will show the miss.

Function
~~~~~~~~

Every new gate is an ``rtu_clock_gate`` with its test enable on
``scan_en``, and its enable is a register, a tile input or a marker, ORed
with the reset so that the latch is defined from reset on.

* Time-peak stages. Each lane keeps four entries of Et and rise, and entry
  i loads only when a four-cycle ring ``turn`` stands at i. The ring runs
  freely from reset and never follows the markers, so the entry that loads
  next always holds what the fourth stage of release 1.3's line holds,
  drain and relock included.
* Enable muxes. ``row_head`` of the window sum, ``head`` and the held hit
  beats of the window comparator load on their markers through gates.
* Neighbor window maxima load only while their valid input is high, since
  they are read only then.
* The ring's write data load only while the tile's ring beat is valid,
  since a memory takes them only then.

No register keeps a value of an old lock that release 1.3 would have
cleared. The filter history and the crossing pipelines run on the free
clock as before, and the gated registers load exactly in the cycles in
which release 1.3 loads a value that is later read.

Clock tree
~~~~~~~~~~

The tile has 72 gates: the 32 WIN gates of release 1.0, 32 for the
time-peak entries and eight for the comparator and window sum. Each stands
beside its register group, from 9 flops (one lane's time-peak entry) to
112 (the comparator's first rows with held hit beat 3).
The tree builder treats each gate as a sink of the free tree and builds a
tree below it, so a gated flop sees one gate and one or two leaf
inverters more than a free one. We expect the tile's skew to stay under
0.2 ns (0.137 ns in release 1.3) and the flat skew over every flop and
memory under 0.5 ns (0.402 ns), well inside the 0.7 ns limit.

Flow and parasitics
~~~~~~~~~~~~~~~~~~~

Sign-off extracts each corner with the kit's extraction rules, with cut
resistances of its own (20 ohms on Via1 to Via4, ten times the platform's)
and all capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one. The platform's layer values came from other designs: against sign-off's
typical extraction of release 1.3's layouts they give 0.91 of the tile's
wire capacitance and 1.59 of its resistance at global route. Release 3.0's
flow estimates and extracts from the same rules, scaled for the slow
corner, with sign-off's cut resistances (``flow/common/layer_rc.tcl``).
At global route the estimates then read 1.04 and 1.00 of sign-off's
typical wire capacitance and 0.95 and 0.98 of its resistance (release
1.0's tile and region), and the flow's extraction with the slow corner's
copy reads 1.00 of sign-off's slow capacitance and resistance on the tile. The region's flow times the tiles by their views from
sign-off's extraction, as release 2.1's does, and keeps no timing
exception of its own: release 2.1's hold false path on the tile outputs
is gone. The region's hold stage reads sign-off's fast parasitics.
``make LEVEL=rtu_region_lp correlation`` tabulates the flow's slack
against sign-off's, by class of path, after global and detailed routing.

Release 3.0, second round: four banks on a taller tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first round ended at 270.3 mW. Of the forms measured in trial layouts
only the four-bank history reached 250 mW (37.9 mW a tile, about 239.6 mW
for the region with its 87.9 mW of memories and own logic). The two-bank
and span forms miss by their power (41.6 and 44.1 mW a tile, 254.3 and
264.3 mW), whatever the outline. The four-bank form was stopped by a
2,268 um ceiling on the tile that did not need to be there: the north band
and the ring band are set by the memories, and the south band below the
ring memories (0 to 435 um) is what is left. The tile may therefore grow
into it, up to 634 rows (2,396.52 um, a die area of 766,900 um2), while the
region's outline, pins and grid stay.

The second round carries the first round's gates for the enable
multiplexers, the neighbor window maxima and the ring write data, and puts
the filter history and the time-peak stages into four banks. Bank b of a
lane holds four history entries, the energy and the rise, and loads only
when the free-running turn stands at b, so that each bank is written once
in four cycles. Taps 1 and 4 and the time-peak stage read the bank that
loads next, before it loads, and taps 2 and 3 the bank that loaded last.
Latency, throughput, reset behaviour and the register map do not change.

Estimates
^^^^^^^^^

These were made from the first round's netlist and the cells' areas before
the RTL was changed.

* Area. The selection is 392 bits of four-way choice on the one-hot turn
  (four taps of 10 bits, the energy and the rise, in eight lanes). As two
  ``a22oi`` and a ``nand2`` a bit it takes about 11,400 um2. One gate for
  each bank and lane pair (16) replaces the 32 time-peak entry gates
  (-490 um2), and the flop count stays. We expect about 11,000 um2 over the
  first round's tile, against the 23,000 um2 (19,500 at synthesis) that the
  trial's netlist added, in which synthesis had spread the choice into the
  products. That gives about 456,000 um2 at the floorplan.
* Outline. At 320 um and 61.5% to 62.0%, 456,000 um2 needs 2,340 to
  2,357 um (618 to 622 rows). The first round grew by 8.3% from the
  floorplan to placement (62.25% to 67.41%) and the trial by 7.8% (65.05% to
  70.1%; its 73% was the routed figure), so a tile at 62% stands at about
  67.2% placed and 69.5% routed.
* South band. A tile that grows by h moves the ring band down by h, so
  2,340 to 2,357 um leaves 346 to 363 um, over the 307 um that the plan
  allows. The first round's south band held 32,800 um2 of cells at
  placement in 619,000 um2 of rows (5.3%), which the shorter band would
  hold at about 6.8%.
* Skew. Each bank gate drives the 98 flops of two lanes, so the tree below
  it has two levels of inverters, one more than below a time-peak entry
  gate of 9 flops. We expect the tile's skew under 0.25 ns (0.160 ns in
  the first round) and the flat skew over every flop and memory under
  0.5 ns (0.399 ns), inside the 0.7 ns limit.
* Power. The trial's 37.9 mW a tile came from per-lane gates (32) and the
  spread netlist. Half the gates and a smaller selection should give 37 to
  39 mW, and 236 to 244 mW for the region.

Selection and gates
^^^^^^^^^^^^^^^^^^^

Each tap is a four-way AND-OR on the one-hot turn (``turn`` for taps 1
and 4, the time-peak energy and rise, ``last_turn`` for taps 2 and 3). The
four tap words carry a ``keep`` attribute, so that synthesis has to build
each as a word that the multiply-add reads. Without it, synthesis spread
the choice into the partial products (no tap word survived in the netlist),
and the trial's form synthesized 4,600 um2 larger than the same form with
the attribute. No setting of the synthesis script is
needed for this.

One gate for each bank serves the two lanes of a row, one in each of the
tile's columns (lanes q and q + 4), whose engines the first round's
placement put side by side. The tile then has 56 gates: the 32 WIN gates,
the eight of the comparator and window sum, and the 16 bank gates.

Tile trial and outline
^^^^^^^^^^^^^^^^^^^^^^

The form as written synthesizes to 396,836 um2, 14,800 um2 over the first
round's tile (11,000 estimated) and 4,600 um2 under the trial's. The
outline is derived from it at 320 um and 622 rows (2,358.72 um), and the
tile was laid out alone in it and run through sign-off before the region
was built on it (``rtu_tile_lp``).

===========================  =============  ===============  ==============
figure                       estimate       trial (first     second round
                                            round)
===========================  =============  ===============  ==============
cells at the floorplan       456,000 um2    464,400 um2      459,976 um2
height, rows                 2,340 to       2,268 um         2,358.72 um,
                             2,357 um                        622 rows
floorplan, placed, routed    62%, 67.2%,    65.05%, 70.1%,   61.94%, 67.03%,
                             69.5%          72.5%            69.00%
tile skew, slow              < 0.25 ns      n/a              0.176 ns
power, workload              37 to 39 mW    37.93 mW         37.90 mW
south band                   346 to 363 um  n/a              344.4 um
===========================  =============  ===============  ==============

The trial (run T2 of the run record) met its 40.5 mW share with 2.6 mW to
spare, so the region was built on it. Two changes followed before the
release, each laid out again: the bank turn corrects itself after a scan
shift (T3), and the tile's side pins stand as far from its north edge as
in the 2,268 um tile, so that the region's neighbor pins stay release
1.3's (T4). The released tile (T4) stands at 61.98% at the floorplan,
66.67% placed and 69.92% routed, with 0.060 ns of skew at slow and
39.40 mW at the workload. Its deeper clock tree takes 1.5 mW more than
the trial's.

The south band is 344.4 um tall, and its cells fill 2.0% of its rows at
placement and 5.4% in the final layout, where the repeaters of the long
wires stand. One supply pin moves with the ring band: the segment of the
west edge strip's VDD TopMetal1 strap that meets the Metal5 straps beside
the ring memories stands 100.8 um lower than release 1.3's. Every other
line of the abstract but the antenna figures is release 1.3's.

COEF taps and core reset (releases 1.3, 2.1 and 3.0)
----------------------------------------------------

Two faults of the region's RTL are mended in the top alone, so that no tile
changes and release 1.3 stays an ECO on release 1.2's database.

- The FIR adds taps 2 and 3 a cycle after taps 0, 1 and 4, and each stage
  reads the tile's copy of COEF in its own cycle, so a COEF write while
  running could give one Et from two values. The top sends the fields of
  taps 2 and 3 through one more register (``coef_late``, 8 flops), and the
  late stage then uses the value that the early stage used.
- The front end took the core's ready state from a synchronizer that the
  core reset cleared at once, straight into its state and answer flops, and
  the held answer was cleared by the same reset. The synchronizer now takes
  the released core reset as data and no reset acts on it, and the held
  answer (``rdata``, ``err``) has no reset, so the front end sees the core
  reset at one ``pclk`` edge in all of its flops. Because the synchronizer
  keeps sampling while ``presetn`` holds the front end, the front end
  leaves its reset with the core's state already loaded and never decides
  on a reset value.

The top gains the COEF register with its clock leaf and chain joins, and
synthesis forms the held answer's selection anew once its flops lose the
reset (in release 1.3's ECO about 90 gates in and as many out). The
crossing entries of the three releases change with the second mend, and
releases 1.0 to 1.2 keep theirs with the fault as their reason.
