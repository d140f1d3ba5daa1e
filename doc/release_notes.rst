Region trigger unit release notes
=================================

The region trigger unit is released as the hard macro ``rtu_region`` in
IHP SG13G2, with four instances of the hardened tile ``rtu_tile`` and
twelve 256x64 SRAMs in an outline of 1,440 x 4,320 um. Releases 1.0 to 1.3
run at 150 MHz and share one tile, and release 3.0 has a tile of its own. Releases 1.1 and 1.2 are ECOs on the
final database of the release before them, so the ports, pins and outline
stay as in release 1.0.

COEF taps and core reset
------------------------

The hand-offs of releases 1.3, 2.1 and 3.0 carry two mends to the region,
in the patches eco/coef_reset and eco/core_ready, which apply after
eco/lock_phase:

- The fields of COEF taps 2 and 3 reach the tiles one ``clk`` cycle after
  the others, through eight flops in the region, so every Et takes all five
  taps from one COEF value. The tiles are unchanged.
- The APB front end sees the core's reset only through a two-flop ``pclk``
  synchronizer that no reset clears, and the held answer has no reset. The
  synchronizer follows the core's reset while ``presetn`` holds the front
  end, so no transfer is taken while the core is in reset. A transfer in
  flight when ``rst_n`` asserts ends exactly once, with its answer where
  that answer reached the ``pclk`` domain first and otherwise with
  ``pslverr`` by the fifth ``pclk`` edge (Region trigger unit interface,
  section Resets).

Release 1.3 takes the mends in its ECO on release 1.2's final database, so
its ports, pins, outline, released cells and abstract stay as they were.
Releases 2.1 and 3.0 lay out their regions again with the same flows. The
run records COEF taps and the core reset crossing and Core ready after
the APB reset give the faults, the tests and the runs. Releases 1.0 to
1.2 carry the first two faults of the erratum below. Hand-offs of
releases 1.3, 2.1 and 3.0 whose MANIFEST names a commit without
eco/coef_reset (which came in with ``80f7257``) carry the first two, and
those whose MANIFEST names a commit without eco/core_ready carry the
third.

Release 3.0
-----------

Release 3.0 is the low-power base of the next tape-out: both levels laid
out again at 150 MHz from release 1.3's function, with the filter history
in four banks and clock gates elsewhere in the tile. Every output that the
interface defines is release 1.3's in every cycle, and the region's
ports, pins, outline, layers, obstructions and supply pins are release
1.3's but for one supply pin segment (see below). The tile is taller (320
x 2,358.72 um, 622 rows) and the region's ring band stands 90.72 um lower.
The patches stand in eco/low_power and apply after those of eco/tower_mask
and eco/lock_phase. Its record is the run record Low-power base (release
3.0), whose second round is the release.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 3.0
   * - power, typical, workload: tile; region
     - 48.1 mW; 279.9 mW
     - 39.4 mW; 246.2 mW (goals 40.5 mW and 250 mW)
   * - power, typical, idle (both clocks, no lock): tile; region
     - 28.3 mW; 137.8 mW
     - 19.9 mW; 102.3 mW
   * - setup, slow corner: tile; region
     - +0.154 ns; +0.090 ns
     - +0.142 ns; +0.240 ns
   * - hold, every corner and mode: tile; region
     - +0.054 ns; +0.077 ns
     - +0.075 ns; +0.061 ns
   * - clock slew at typical: tile; region
     - 97 ps; 121 ps
     - 137 ps; 88 ps
   * - flat check, setup slow / hold fast; latency and skew at slow
     - +0.089 / +0.077 ns; 2.47 to 2.87 ns, 0.404 ns
     - +0.238 / +0.031 ns; 2.54 to 2.75 ns, 0.216 ns
   * - views, slow / typical / fast (loaded)
     - 13.8 / 8.0 / 5.0 ps (14.1 / 8.3 / 4.5)
     - 13.7 / 12.2 / 12.7 ps (13.9 / 11.0 / 11.8)
   * - two copies, slow setup / hold, fast setup / hold
     - +2.52 / +1.56, +4.98 / +0.53 ns
     - +2.07 / +1.83, +4.83 / +0.69 ns
   * - tile outline; utilization at the floorplan, placed, routed
     - 320 x 2,268 um; 61.74%, 66.67%, 68.71%
     - 320 x 2,358.72 um; 61.98%, 66.67%, 69.92%
   * - IR drop: tile; region
     - 0.074%; 0.327%
     - 0.069%; 0.248%
   * - coverage and mutants: tile; region
     - 100%, 100%, 27 of 30, 20 of 20; 100%, 100%, 29 of 30, 20 of 20
     - 100%, 100%, 29 of 30, 20 of 20; 100%, 100%, 29 of 30, 20 of 20

Inside the tile, each lane's filter history and time-peak stages are kept
in four banks, each loaded once in four cycles when a free-running turn
stands at it, behind one gate for each bank and lane pair. The taps read
their bank through a four-way selection in front of the multiply-add. The
window sum's first rows, the window comparator's first rows and held hit
beats, the neighbors' window maxima and the ring's write data load
through gates as in the first round. The tile has 56 gates in front of
2,892 of its 4,341 flops. The turn corrects itself within three cycles
after a scan shift, so no core reset is needed for it.

.. image:: images/rtu_tile_lp_gates.png
   :alt: release 3.0's tile, registers coloured by their clock gate
   :width: 120px

The picture is release 3.0's tile with each register coloured by the gate
that clocks it, grey for the free clock and black for the gates (``make
low-power-picture``). The differential simulation compares release 3.0's
RTL with release 1.3's on every bench run, 815,496 cycles with no mismatch
(``make low-power-diff``).

The abstract equals release 1.3's in outline, pins, layers and
obstructions (``make low-power-lef``). One supply pin line differs: the
segment of the west edge strip's VDD TopMetal1 strap that meets the
Metal5 straps beside the ring memories moves 100.8 um down with the ring
band. The antenna figures of 744 of its 768 pins differ, because they
come from release 3.0's own port wiring, and the chip reads them from
release 3.0's LEF (Region trigger unit integration notes, section Release
3.0). ``make low-power-handoff`` writes the hand-off to
``build/handoff_lp``.

``make signoff`` in the development tree at ``85305f7`` gave **SIGNOFF
PASS** with ``--record`` for both configurations of release 3.0 (28 and 30
checks passed), and every project check of the release passed in the same
run. ``make release`` was not run on this record.

Outside the sign-off command, a stricter copy of the kit's antenna deck
finds no marker on release 3.0's hand-off GDS (run record Antennas with a
stricter copy of the kit's deck). The kit's whole DRC deck gave the layout
before the COEF and reset mends the same two open groups as every earlier
release (memory pins off grid, density without fill) and was not run on
the mended one (run record DRC with the kit's extra rules).

Release 2.1
-----------

Release 2.1 is the 160 MHz grade rebuilt on release 1.3's function. The
grade's region was laid out again through its own flow from the patched
RTL, since its database was never handed off. The grade's tile keeps its
netlist and layout, and its configuration runs the bench, coverage, mutants
and gate-level simulation on the patched sources and bench. Release 2.1
supersedes release 2.0. Its record is in the run records of the 160 MHz
grade and of the lock phase fix.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup, slow corner, ``func`` / ``shift``
     - +0.255 / +0.255 ns
     - +0.155 / +0.369 ns
   * - hold, fast corner
     - +0.030 ns
     - +0.070 ns
   * - power (typical, bench workload, goal 310 mW)
     - 298.4 mW
     - 297.8 mW
   * - clock slew at typical
     - 90 ps
     - 93 ps
   * - flat check, setup slow / hold fast
     - +0.253 / +0.028 ns
     - +0.154 / +0.046 ns
   * - views, slow / typical / fast
     - 8.1 / 8.4 / 7.3 ps
     - 10.3 / 6.6 / 3.8 ps
   * - coverage, mutants of the tile; of the region
     - not judged (stopped by the fault)
     - 100%, 100%, 27 of 30, 20 of 20; 100%, 100%, 29 of 30, 20 of 20

The grade's abstract equals release 1.2's in outline, pins, layers,
obstructions and supply pins (``make grade-lef``). Its antenna figures come
from its own port wiring and differ on 747 of 768 pins, so the chip reads
them from the grade's LEF (Region trigger unit integration notes, section
The 160 MHz grade). The region's layout took eight runs to close on the
new RTL, which the run record of the 160 MHz grade lists.

.. image:: images/rtu_region_160.png
   :alt: final layout of the grade's region, release 2.1
   :width: 160px

The picture is the final layout of release 2.1's region (``make
grade-picture``).

With the COEF and reset mends the region was laid out again by the same
flow, with its hold stage at 0.07 ns so that the project's flat check of
the sample inputs holds too (run record COEF taps and the core reset
crossing). ``make signoff`` in the development tree at ``85305f7`` gave
``rtu_tile_160`` SIGNOFF PASS with ``--record`` (28 passed), and after the
hold stage of ``fdaf6f1`` ``rtu_region_160`` gave SIGNOFF PASS with
``--record`` (30). The grade's project checks passed on that layout: flat
timing (+0.182 ns, +0.026 ns), the views (10.2, 5.8 and 5.6 ps, loaded
10.1, 6.6 and 6.2 ps), two abutted copies at 6.25 ns (+1.71 / +1.32 ns
slow, +4.45 / +0.45 ns fast), the floorplan and chain check, equivalence of
both levels and the abstract's comparison with release 1.2's. ``make
release`` was not run on this record.

Release 2.0
-----------

Release 2.0 is the 160 MHz grade of the region, with release 1.1's function
and release 1.2's abstract, and its record is in the run record of the
160 MHz grade in runs/. It was not signed off: its bench found the lock
phase fault (see the erratum below) and a fault of the bench's own reset
test at 6.25 ns, and the sign-off command ended with SIGNOFF OPEN for both
levels. Release 2.1 supersedes it.

Release 1.3
-----------

Release 1.3 mends the lock phase fault of releases 1.0 to 1.2 (see the
erratum below). Beat 0 markers are sent only while the lock is held and
for a drain of 8 crossings after it, in the lock's phase, a new lock is
taken only after the drain, and ``STATUS.nbr_frame_err`` counts only while
the copy's own crossings are valid. The rule is given in the interface
(Region trigger unit interface, section Lock and crossing time) and the
drain's length is derived in the plan (Region trigger unit plan, section
Release 1.3: lock phase fix). It is a functional ECO on release 1.2's
final database, by the method of release 1.1, so the tile, ports, pins,
outline and every released cell's place stay as released, and the abstract
equals release 1.2's byte for byte. The views are in
``build/handoff_lock_phase`` (``make lock-phase-handoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, slow corner, ``func`` / ``shift``
     - +0.180 / +0.267 ns
     - +0.090 / +0.090 ns (the ECO's goal of 0.100 ns is open)
   * - hold, fast corner
     - +0.077 ns
     - +0.077 ns
   * - clock slew at typical
     - 106 ps
     - 121 ps
   * - static IR drop
     - 0.327%
     - 0.327%
   * - power (typical, bench workload)
     - 279.2 mW
     - 279.9 mW
   * - cells of the top
     - 17,946
     - 18,133 placed (237 added, 49 removed, 0 moved, 0 resized)
   * - flat check, setup slow / hold fast
     - +0.178 / +0.077 ns
     - +0.089 / +0.077 ns
   * - coverage, mutants (patched RTL and bench)
     - 100%, 100%; 30 of 30, 20 of 20
     - 100%, 100%; 29 of 30, 20 of 20

The run record Lock phase fix (release 1.3) gives the search of every unit
that frames beats, the drain's derivation, the runs that fail on release
1.2's RTL and the patch against its estimate. With the COEF and reset
mends the ECO adds 221 cells against a bound of 250: 134 of the patch (13
flops with their gates, taps, 5 clock leaves and a scan output buffer), 84
repair buffers and 3 hold cells. 10 of its cells take a larger size in the
setup stage (run record COEF taps and the core reset crossing). For the chip, release 1.3 changes the lock rule at the
pins (no new lock within 32 cycles of the last locked crossing's end),
``nbr_w_first`` and ``hit_first`` before the first lock, the frame check of
an unlocked copy, and the views' numbers. Ports, pins, registers and
latency are unchanged.

``make signoff`` on a clean checkout of commit ``0e9c353`` rebuilt every
level and ECO, and the sign-off command gave **SIGNOFF PASS** with
``--record`` for ``rtu_tile_lock_phase`` (28 passed) and
``rtu_region_lock_phase`` (31, its ``[frozen]`` table and goals included).
The tile's configuration runs release 1.0's tile netlist and layout with
the patched sources and bench. The project's checks of the ECO layout
passed in the same run: flat timing (+0.182 ns, +0.077 ns), the views
(13.4, 7.9 and 5.0 ps), two abutted copies, TopMetal2 spacing, the
four-state simulation, the floorplan and chain check, the scan shift
through all nine chains, the equivalence of the ECO's netlists with the
patched RTL and the abstract's byte equality with release 1.2's.
The record is committed in ``1e6da86``, and ``make release`` on that commit
ran all eight configurations with ``--release`` against it. It gave SIGNOFF
PASS for all eight, ``rtu_tile_lock_phase`` (29 passed) and
``rtu_region_lock_phase`` (32) among them, with nothing open. With the COEF
and reset mends, ``make signoff`` in the development tree at ``85305f7``
gave ``rtu_tile_lock_phase`` SIGNOFF PASS again (28 passed) and
``rtu_region_lock_phase`` every check but its goal on cells added, and
after that goal (``d9e0782``) the region gave SIGNOFF PASS with
``--record`` (31 passed). The table above gives the mended release, whose
project checks all passed. ``make release`` was not run on that record.

.. image:: images/rtu_region_lock_phase.png
   :alt: new cells of the lock phase ECO
   :width: 160px

The picture shows the ECO's new cells in red over the tiles and memories
(``make lock-phase-picture``).

Release 1.2
-----------

Release 1.2 adds timing margin to release 1.1 and changes no function. It
is a timing ECO on release 1.1's final database that adds 16 buffers beside
weak drivers of long nets on the TMASK read-back, the scan outputs and the
memory reads, and 59 delay cells in front of memory inputs. No released
cell is removed, moved or resized, the netlist is proved equal to release
1.1's patched RTL, and the abstract equals release 1.1's byte for byte. The
views are in ``build/handoff_timing_eco`` (``make timing-eco-handoff``).

``make signoff`` on a clean checkout of commit ``62b6e9a`` rebuilt the
tile, region 1.0, the tower mask ECO and the timing ECO, and the sign-off
command gave **SIGNOFF PASS** for all four with ``--record``: ``rtu_tile``
(28 passed), ``rtu_region`` (30), ``rtu_region_tower_mask`` (31) and
``rtu_region_timing_eco`` (31, its ``[frozen]`` table and goals included).
The project's checks of all three releases passed in the same run, and
every hand-off manifest names ``62b6e9a``. The record is committed in
``fabb5af``, and ``make release`` on that commit ran the four
configurations with ``--release`` against it. It gave SIGNOFF PASS for all
four, with nothing open.

After the views check gained its loaded point, ``make signoff`` ran again
on a clean checkout of ``10e0316`` (72 minutes). It gave SIGNOFF PASS for
all four with the same recorded figures, and every project check of the
three releases passed. In that checkout, brought to ``749a671`` (new bench
cases only, and the tower mask source made again), ``make release`` gave
SIGNOFF PASS with ``--release`` for all four (29, 31, 32 and 32 passed) in
44 minutes, with nothing open.

.. image:: images/rtu_region_timing_eco.png
   :alt: cells of the timing ECO
   :width: 160px

The picture shows the ECO's 75 cells in red: delay cells at the memories'
inputs in the north and south bands, and buffers beside the read
multiplexers and scan flops (``make timing-eco-picture``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - goal
   * - setup, sign-off, slow (func / shift)
     - +0.021 / +0.021 ns
     - +0.180 / +0.267 ns
     - at least +0.100 ns
   * - hold, sign-off, fast (func / shift)
     - +0.033 / +0.033 ns
     - +0.077 / +0.077 ns
     - at least +0.050 ns
   * - setup, flat check, slow (func / shift)
     - +0.0015 / +0.019 ns
     - +0.178 / +0.266 ns
     - at least +0.100 ns
   * - hold, flat check, fast
     - +0.033 ns
     - +0.077 ns
     - at least +0.050 ns
   * - clock latency, skew (sign-off); flat skew at slow
     - 2.635 ns, 0.313 ns; 0.402 ns
     - 2.635 ns, 0.313 ns; 0.402 ns
     - at most 5.1 and 0.7 ns
   * - clock slew at typical
     - 105.7 ps
     - 105.7 ps
     - at most 150 ps
   * - power (typical, bench workload)
     - 279.2 mW
     - 279.2 mW
     - at most 282 mW
   * - static IR drop
     - 0.327%
     - 0.327%
     - at most 1.0%
   * - cells added, removed, moved, resized
     - 1,511, 45, 0, 0
     - 75, 0, 0, 0
     - at most 150, 0, 0, 0
   * - views against the flat design in OpenROAD (slow, typ, fast)
     - 13.3, 7.8, 5.0 ps; loaded 13.6, 8.1, 4.6 ps
     - 13.4, 7.9, 5.0 ps; loaded 13.6, 8.2, 4.6 ps
     - at most 50 ps
   * - two abutted copies, slow and fast (setup / hold)
     - +2.517 / +1.562, +4.976 / +0.526 ns
     - +2.517 / +1.562, +4.976 / +0.526 ns
     - met

The worst setup path of release 1.2 is the core reset into tile 3
(+0.180 ns at sign-off, and +0.178 ns into its window gates in the flat
check), which the ECO does not touch. The worst hold paths still end on
memory inputs, now at +0.077 ns. The diagnosis, the estimate against the
result and the runs are in the run record Timing ECO (release 1.2). The
views check and the abutment check now time in OpenROAD, the timer of
sign-off, because the place and route tool's timer was seen to be up to
203 ps off at the ports (run record Port timing of the hand-off views in
two timers).

Release 1.1
-----------

Release 1.1 adds a tower mask, one bit per tower in the registers TMASK0 to
TMASK3 (0x0020 to 0x002C). It silences a noisy tower without masking the
sixteen windows it reaches, and it may be written while running. It is made
as an ECO on release 1.0's final routed database, so the tile, the ports,
the pins, the outline and every released cell's place stay as released, and
the abstract equals release 1.0's in all 768 pins. The registers and the
exact cycle from which a write applies are given in the interface (Region
trigger unit interface, section Tower mask), and the ECO's logic and stages
in the plan (Region trigger unit plan, section Release 1.1: tower mask
ECO).

``make signoff`` on a clean checkout of commit ``e8211bb`` rebuilt the
tile, region 1.0 and the ECO, and the sign-off command gave **SIGNOFF
PASS** for all three with ``--record``: ``rtu_tile`` (28 passed),
``rtu_region`` (30) and ``rtu_region_tower_mask`` (31, its ``[frozen]``
table and goals included). The project's checks of the ECO layout passed in
the same run:

- flat timing
- the views of both releases
- two abutted copies
- TopMetal2 spacing
- the four-state simulation
- the floorplan and chain check
- the scan shift through all nine chains
- the equivalence of the ECO netlist with the patched RTL

The record is committed in ``af2995a``, and ``make release`` on that commit
ran the three configurations with ``--release`` against it. It gave SIGNOFF
PASS for all three, with nothing open.

.. image:: images/rtu_region_tower_mask.png
   :alt: new cells of the tower mask ECO
   :width: 160px

The picture shows the ECO's new cells in red over the tiles and memories:
the mask logic beside each stripe's subtractors in the north band, the
repeaters of the read-back and strobe nets in the middle channel, and the
decode and read joins in the south band (``make tower-mask-picture``).

For the chip, release 1.1 changes only the register map (TMASK, and the
refusal of its addresses in release 1.0) and the views' numbers. The new
views are in ``build/handoff_tower_mask`` (``make tower-mask-handoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, slow corner
     - +0.212 ns
     - +0.021 ns (the TMASK read-back between the bands)
   * - hold, fast corner
     - +0.033 ns
     - +0.033 ns
   * - clock latency, skew (sign-off, own registers)
     -
     - 2.63 ns, 0.313 ns
   * - clock slew at typical
     - 93 ps
     - 106 ps
   * - static IR drop
     - 0.327%
     - 0.327%
   * - power (typical, bench workload)
     - 278.5 mW
     - 279.2 mW
   * - cells of the top
     - 16,403
     - 17,871 placed (1,511 added, 45 removed, 0 moved, 0 resized)
   * - scan
     - 8 chains of 2,525 to 2,530 on ``clk``
     - 8 chains of 2,545 to 2,550 on ``clk``, 1 of 92 on ``pclk``
   * - coverage, mutants (patched RTL and bench)
     - 100%, 100%; 30 of 30, 20 of 20
     - 100%, 100%; 30 of 30, 20 of 20

The run record Tower mask ECO (release 1.1) gives the patch against its
estimate and what failed on the way. The patch has 1,511 cells against the
plan's 900 to 1,000, because the synthesis builds each mask register's
enable from two cells and the repair of the nets between the bands took
194 buffers.

Open for release 1.1: setup is thin, +0.021 ns at sign-off and +0.0015 ns
in the project's flat check. The setup stage on sign-off's parasitics made
no change, so the figure rests on the routed layout. Release 1.2 restores
the margin.

Release 1.0
-----------

Release 1.0 is commit ``286dc3d``. ``make signoff`` on a clean checkout of
that commit rebuilt both levels from the RTL to GDS, the region's hold ECO
included, and the sign-off command gave **SIGNOFF PASS** for ``rtu_tile``
(28 checks passed) and for ``rtu_region`` (30 checks passed). The
floorplan and scan chain check, the scan shift simulations of both levels,
the hand-off views and the project's five sign-off checks passed in the
same run. The RTL is frozen at commit ``ea0edac``. Release 1.0's own
figures are in the table of release 1.1 above and in the run record
Sign-off.

Closed: every target of the specification, at both levels, and the
acceptance run of two abutted copies through their views.

Open, and listed in ``signoff/pending`` where a check stands behind it:

- The kit's whole DRC deck, run once on the hand-off GDS outside the
  sign-off command, marks the memories' own Metal1 pins as off the 5 nm
  grid (12,288 places, drawn so in the kit's memory layout) and the density
  rules of a layout without fill (107 windows). Fill is left to the chip.
  The deck's extra rules added no marker, and the sign-off command's own
  DRC with the extra rules passed (run record DRC with the kit's extra
  rules). On release 1.2's GDS the deck gives the same rules (12,393
  markers, 105 density windows and totals), and nothing else.
- The region is built against the tile's views with the flow's nominal RC,
  which are up to 0.22 ns optimistic through the tiles. Its sign-off, the
  flat check and the hand-off views use the sign-off extraction, and pass.
- Hold margins at the fast corner are thin: +0.033 ns in the region after
  its hold ECO and +0.054 ns in the tile.
- Power and IR drop are figures of one corner (typical) and one workload,
  with an ideal supply on every TopMetal1 strap.

Erratum for releases 1.0 to 1.2: lock phase
--------------------------------------------

Releases 1.0 to 1.2 count beats from the core reset, locked or not, and
mark beat 0 every fourth cycle. A lock taken off that free-running phase,
or a new lock taken soon after ``run`` is cleared and set again, puts two
beat 0 markers within four cycles into the tiles. The run record Lock
phase fix (release 1.3) traces every case through the RTL. These outputs
change:

.. list-table::
   :header-rows: 1

   * - case
     - outputs that change
   * - first lock after a core reset, one cycle after a free-running
       marker (lock at cycle 4k + 1 after the core leaves reset)
     - hit bits of beat 1 of crossing 0 (``hit_data`` at lock-relative
       cycle 28), since each window's thresholds and masks are ORed with
       those of the window Q rows on
   * - first lock two or three cycles after a free-running marker
     - none
   * - new lock from 4e + 6 to 4e + 7 after the last locked crossing e
     - kept Et of crossing e on ``nbr_w_data`` and in the ring, the hit map
       of crossing e, and the last beats of a readout accepted in crossing
       e
   * - new lock before 4e + 24
     - the new lock's first energies take old samples (the interface of
       these releases leaves the filter history undefined there), and one
       cycle after a marker of the old phase the first case repeats
   * - an unlocked copy after a core reset, whose east copy is locked off
       its count's phase
     - ``STATUS.nbr_frame_err`` is set

A chip that holds one of these releases avoids every case when the core's
count is in the sample stream's phase and relocks wait for the old
crossings to drain:

- Release ``rst_n`` so that the core leaves its reset (the second ``clk``
  edge after ``rst_n`` rises) a multiple of four cycles before a beat 0 on
  ``smp_first``. The count then marks the stream's own beat 0, and every
  later lock of a stream that keeps its phase is taken in that phase.
- Set ``run`` again at least 24 cycles after the lock ends, which these
  releases already ask for a zero filter history.
- Where neither can be ensured, discard the hit map of crossing 0 of every
  lock and of the last crossing before a relock, and clear
  ``STATUS.nbr_frame_err`` once both copies are locked.

Release 1.3 removes the fault at its cause (see above).

Erratum: COEF taps and the resets
---------------------------------

Releases 1.0 to 1.2 have the first two faults below, and earlier
hand-offs of releases 1.3, 2.1 and 3.0 the third (see COEF taps and core
reset above for which hand-offs). The current hand-offs of releases 1.3,
2.1 and 3.0 mend all three.

- Each tile's filter sums taps 0, 1 and 4 one cycle before taps 2 and 3,
  and takes each part's COEF fields from its own copy in that cycle. A COEF
  write while running can therefore give a tower one Et whose taps come
  from the old and the new value. With samples 5 and 0 in turn and COEF
  changing from 0x11111 (Et 15) to 0xFFFFF (Et 225), the kept Et can read
  155. Write COEF only with ``run`` clear, once the last locked crossing
  has left the hit pins, as the interface already asks for exact results.
- The APB front end sees the core's reset through a synchronizer that the
  core reset clears at once, with no further stage, and the held answer is
  cleared by the same reset. An ``rst_n`` that asserts close to a ``pclk``
  edge during a transfer can end it with OKAY and a partly zeroed
  ``prdata``, with ``pslverr`` and a nonzero ``prdata``, or with OKAY for a
  write that the core dropped, followed by a second ``pready``. Software
  should make no APB access while ``rst_n`` may assert, or read back the
  registers and PED words written around a core reset.
- In hand-offs of releases 1.3, 2.1 and 3.0 with eco/coef_reset and
  without eco/core_ready, the APB reset sets the front end's copy of the
  core's ready state to ready, and the copy first loads the core's state
  at the third ``pclk`` edge after ``presetn`` rises. With both resets
  asserted and ``presetn`` released first, a transfer whose first access
  cycle begins in that time is taken while the core is in reset, and may
  end with ``pslverr`` late or after the core, out of its reset by then,
  has performed it. Release ``rst_n`` at least 4 ``pclk`` cycles before
  ``presetn``, or make no APB access in the first 4 ``pclk`` cycles after
  ``presetn`` rises.

Hand-off files
--------------

``make handoff`` writes the hand-off files of release 1.0 to
``build/handoff`` from its final database, with a ``MANIFEST`` of sizes,
SHA-256 sums and the commit. ``make tower-mask-handoff``, ``make
timing-eco-handoff``, ``make lock-phase-handoff`` and ``make grade-handoff``
write those of releases 1.1, 1.2, 1.3 and 2.1 the same way. The
table below holds for each release. How a chip team places and connects
the four copies is given in the Region trigger unit integration notes.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - checked by
   * - ``rtu_region.gds``
     - layout with the tile and the memories merged
     - sign-off DRC and LVS (pass); kit's extra rules (open, see release
       1.0)
   * - ``rtu_region.lef``
     - pins, obstructions, supply pins on TopMetal1
     - floorplan check of pin sides, facing neighbor pins and layers
   * - ``rtu_region_{slow,typ,fast}.lib``
     - timing views, one corner a session, sign-off RC
     - within 50 ps of the flat design's port timing in OpenROAD, at the
       constraints' point and loaded (worst 10.4 ps; release 1.2: 13.6 ps)
   * - ``rtu_region_{slow,fast}.lib``
     -
     - two abutted copies, setup and hold met
   * - ``rtu_region.v``, ``rtu_tile.v``
     - netlists with every cell on a signal net
     - flat timing
   * - ``*_{slow,fast}.spef``
     - parasitics of both levels, sign-off extraction
     - flat timing
   * - ``rtu_region_{func,shift}_{slow,typ,fast}.sdc``
     - constraints of each mode and corner with every figure written out
     - same endpoint slacks as the committed constraints and sign-off at
       that corner

Not run for the release: the kit's antenna deck beyond the sign-off
command's own antenna check, a timing run of the chip with four copies
(only two are abutted), and gate-level simulation with delays. A stricter
copy of the kit's antenna deck was run later on the hand-off GDS of
releases 1.0 to 1.3, 2.1 and 3.0 and found no marker (run record Antennas
with a stricter copy of the kit's deck).

Building and checking
---------------------

The test command, which CI runs on every landing, is ``make check``. It
lints both levels, runs the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the reference model's tests and
the two-copy simulation, builds both levels at full size to GDS with the
hand-off views, and checks the floorplan and scan chains, the memory input
registers, the constraints before routing, slack and routing after it, the
equivalence of each synthesized netlist with the RTL, and the project's own
checks.

For release 1.1 it runs the same function checks on the patched RTL and
bench and builds the tower mask ECO through routing and hold repair. It
checks the ECO's removed cells against the sign-off exceptions, its
floorplan and chains, and its slack, routing, frozen and structure checks,
and proves the ECO's final netlist equal to the patched RTL. For release
1.2 it builds the timing ECO through routing, runs its slack, routing,
frozen and structure checks, and proves its netlist equal to release 1.1's
patched RTL.

For release 1.3 it runs the bench, coverage and mutant checks and the
model's tests on the patched RTL and bench, builds the lock phase ECO
through its hold stage, checks its removed cells against the sign-off
exceptions and its routed layout's slack, routing, constraints and frozen
items, and proves its final and synthesized netlists equal to the patched
RTL. For the 160 MHz grade it builds both levels through routing and the
hold stage, runs the sign-off command before and after routing on each,
runs the region's bench at 6.25 ns, and proves both final netlists. For
release 3.0 it does the same at 6.666 ns and runs the differential
simulation against release 1.3. The directed tests of the COEF write, of
a core reset during an APB transfer and of a write across the release of
both resets run on the RTL of releases 1.3 and 3.0, and fail on release
1.3's RTL without the mends.

The benches and the grade run beside the layout steps, and their output
follows at the end. The run ends with a line ``N passed, N failed, of 57
steps``, and passes only with every step passed. It writes about 20 GB
under ``build/``. CI stops at once with less than 24 GB free there.

``make signoff`` rebuilds every result from the committed files, the three
ECOs and both levels of the grade included. It writes the hand-off of each
release and checks that every manifest names the clean commit checked out,
signs off the ten configurations with ``--record``, each tile before its
region, and runs the project's checks on every release. ``make release``
then runs the ten configurations with ``--release`` against that record,
four at a time, the tiles first. ``make all`` builds without the sign-off
runs. A stage reruns only when the content of its inputs changes. The
project's own sign-off checks run with ``make -f signoff/checks.mk
check-signoff-scripts``.

.. list-table::
   :header-rows: 1

   * - scope
     - targets
   * - each level (``LEVEL=rtu_tile`` or ``LEVEL=rtu_region``)
     - ``synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``,
       ``finish``, ``extract``, ``timing``, ``picture``, ``equivalence``,
       ``scan-check``, ``early``
   * - region only
     - ``eco``, ``check-floorplan``
   * - tile only
     - ``abstract``, ``signoff-views``
   * - without a level
     - ``handoff``, ``drc-extra`` and ``drc-extra-timing-eco`` (the kit's
       whole deck on release 1.0's or 1.2's GDS, about three hours),
       ``drc-extra-run`` (the same on the GDS given as ``DRC_GDS``),
       ``antenna-strict`` (a stricter copy of the kit's antenna deck on
       every release's hand-off GDS, about 25 minutes each),
       ``antenna-strict-run`` (the same on ``STRICT_GDS``),
       ``antenna-strict-case`` (its case),
       ``pin-table``, ``readme-picture``
   * - release 1.1, without a level
     - ``tower-mask-source``, ``tower-mask`` (the ECO to GDS),
       ``tower-mask-handoff``, ``tower-mask-equivalence``,
       ``tower-mask-checks``, ``tower-mask-picture``
   * - release 1.1, ``LEVEL=rtu_region``
     - ``tower-mask-floorplan``, ``tower-mask-scan-check``,
       ``tower-mask-frozen``, ``tower-mask-frozen-check``
   * - release 1.2, without a level
     - ``timing-eco`` (the ECO to GDS), ``timing-eco-handoff``,
       ``timing-eco-equivalence``, ``timing-eco-checks``,
       ``timing-eco-picture``
   * - release 1.2, ``LEVEL=rtu_region``
     - ``timing-eco-floorplan``, ``timing-eco-scan-check``,
       ``timing-eco-diagnosis``
   * - release 1.3, without a level
     - ``lock-phase-source``, ``lock-phase`` (the ECO to GDS),
       ``lock-phase-handoff``, ``lock-phase-lef``,
       ``lock-phase-equivalence``, ``lock-phase-checks``,
       ``lock-phase-picture``
   * - release 1.3, ``LEVEL=rtu_region``
     - ``lock-phase-floorplan``, ``lock-phase-scan-check``,
       ``lock-phase-frozen``, ``lock-phase-frozen-check``
   * - releases 2.0 and 2.1, without a level
     - ``grade`` (both levels to GDS), ``grade-handoff``, ``grade-lef``,
       ``grade-equivalence``, ``grade-floorplan``, ``grade-checks``,
       ``grade-picture``
   * - releases 1.3, 2.1 and 3.0, without a level
     - ``edge-windows`` (the windows of the interface's Edges across the
       clocks, from each hand-off's extraction)
