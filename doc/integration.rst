Region trigger unit integration notes
=====================================

The region trigger unit is a hard macro of 1,440 x 4,320 um (6.22 mm2) in
IHP SG13G2. The chip places four copies side by side along eta, east edge
to west edge, so that the neighbor bus of each copy connects to the next by
abutment. Each copy needs ``clk`` at 150 MHz (160 MHz for the grade of
releases 2.0 and 2.1) and ``pclk`` at 50 MHz, the
1.2 V supply on its TopMetal1 straps, and its own APB select. The figures
below come from the final layout of the release named in the README, and
the hand-off views of ``make handoff``.

Hand-off files
--------------

``make handoff`` writes these files to ``build/handoff`` from the final
database of ``rtu_region`` (after its hold ECO), with a ``MANIFEST`` that
gives each file's size, SHA-256 and commit.

=========================  ====================================================
file                       content
=========================  ====================================================
``rtu_region.gds``         layout with the tile and the memories merged, the
                           file that sign-off checks
``rtu_region.lef``         abstract: pins with layers, obstructions, supply
                           pins on TopMetal1
``rtu_region_slow.lib``    timing view at 1.08 V, 125 C, maximum RC
``rtu_region_typ.lib``     timing view at 1.20 V, 25 C, typical RC
``rtu_region_fast.lib``    timing view at 1.32 V, -40 C, minimum RC
``rtu_region.v``           netlist of the region, every cell on a signal net
``rtu_tile.v``             netlist of the tile, the same way
``*_slow.spef``,           parasitics of both levels at the slow and fast
``*_fast.spef``            corners, extracted as at sign-off
``rtu_region_*_*.sdc``     constraints of each mode (``func``, ``shift``) and
                           corner (``slow``, ``typ``, ``fast``), every figure
                           written out
=========================  ====================================================

Each timing view is written in a session of its own with only its corner
loaded, from that corner's extraction. The memories have their own slow,
typical and fast Liberty, so no figure here rests on a typical-only model.

Pins
----

Signal pins are 0.2 um wide on Metal4 at the north and south edges and on
Metal3 at the east and west edges. The sample bus and ``clk`` are on the
north edge, and triggers, readout, L1 accept, APB, reset and scan on the
south edge.

.. include:: region_pins.inc

Neighbor bus
------------

Each ``nbr_w_*`` output sits at exactly the offset and on the layer of the
``nbr_e_*`` input of the same name and bit, so the west pins of one copy
meet the east pins of the copy to its west when the two abut, and no wire
is routed between them. The floorplan check holds every pair to the same
offset and layer.

- The east-most copy's ``nbr_e_valid``, ``nbr_e_first`` and ``nbr_e_data``
  must be tied low. The copy then takes its columns 8 to 10 as zero.
- The west-most copy's ``nbr_w_*`` outputs may be left open.

Clocks
------

``clk`` enters at the middle of the north edge and ``pclk`` on the south
edge. ``pclk`` is asynchronous to ``clk``, and every path between them
passes a two-flop synchronizer or a qualified handshake. In the ``shift``
mode both clocks run at 25 MHz.

The macro's clock tree drives every flop and memory of the copy, the four
tiles included. The views carry its insertion delay as the clock tree path
of ``clk`` (at the smallest input slew of the table):

=======  ======================  ======================  ==================
corner   ``clk`` insertion (ns)  flat, every sink (ns)   ``pclk`` (ns)
=======  ======================  ======================  ==================
slow     2.25 to 2.62            2.43 to 2.71            0.40 to 0.43
typical  1.49 to 1.73            not timed flat          0.26 to 0.29
fast     1.08 to 1.23            1.14 to 1.27            0.18 to 0.21
=======  ======================  ======================  ==================

The flat figures count the 20,235 flops and memory clock pins of the region
and its tiles, where the views count only the registers that ports reach.
The specification allows 5.1 ns of insertion and 0.7 ns of skew, so the
chip's tree can balance the copies by adding delay ahead of each ``clk``
pin.

The neighbor bus between two abutted copies has 2.52 ns of setup slack at
the slow corner and 0.53 ns of hold slack at the fast corner with both
``clk`` pins at the same arrival, after the specification's uncertainty of
0.2 ns for setup and 0.05 ns for hold. Where the east copy's ``clk``
arrives later than its west neighbor's, its outputs leave later, which uses
setup slack. Where it arrives earlier, it uses hold slack. The chip's tree
must therefore keep the east copy's ``clk`` within 2.52 ns after and
0.53 ns before the ``clk`` of its west neighbor.

Resets
------

Both resets are active low, assert asynchronously and are released by a
synchronizer in their own clock domain.

===========  ==========================================  ==========================
reset        minimum length                              clears
===========  ==========================================  ==========================
``rst_n``    16 ``clk`` cycles and 4 ``pclk`` cycles,    the core, its pipelines
             both clocks running                         and the readout
``presetn``  4 ``pclk`` cycles and 4 ``clk`` cycles,     the APB front end
             both clocks running
===========  ==========================================  ==========================

Memory contents survive both. The interface note gives what each reset does
alone and the accesses that are refused around it. In the hand-offs of
releases 1.3, 2.1 and 3.0 the APB front end sees the core reset only
through a ``pclk`` synchronizer, so an APB transfer in flight when
``rst_n`` asserts ends exactly once, and releases 1.0 to 1.2 can end it
otherwise (release notes, erratum).

Registers
---------

Each copy is an APB3 slave on its own ``psel`` with a 16-bit byte address:
ID, CTRL, STATUS, LATENCY, COEF, SHIFT and XING at 0x0000 to 0x0018, the
window thresholds and masks (WIN) from 0x1000 and the pedestal memories
(PED) from 0x8000. The interface note gives every field, the reset values
and the refused transfers. Pedestals may only be written with ``run`` clear.

Release 1.1 adds the tower mask TMASK0 to TMASK3 at 0x0020 to 0x002C, one
bit per tower of tile k in TMASKk, which may be written while running.
``rst_n`` clears it and ``presetn`` keeps it. Release 1.0 refuses these
addresses with ``pslverr``, which tells software which release it talks
to. Nothing else changes for the chip: the ports, pins, outline, supply
straps and the tile are those of release 1.0, and the views of release
1.1 are written to ``build/handoff_tower_mask`` by ``make
tower-mask-handoff``.

Release 1.2 changes no function and no register. It adds buffers and delay
cells to release 1.1 for timing margin, so only the views' numbers change.
Its abstract equals release 1.1's byte for byte, and its views are written
to ``build/handoff_timing_eco`` by ``make timing-eco-handoff``.

Scan
----

Full scan uses 9 chains. Chains 0 to 7 shift on ``clk``, each through the
matching chain of tiles 0 to 3 and then the region's own flops, 2,525 to
2,530 flops long. Chain 8 holds the 92 ``pclk`` flops. Both clocks shift at
25 MHz.

- ``scan_en`` high selects shift and opens every clock gate. It is low in
  functional operation.
- ``test_mode`` high bypasses both reset synchronizers, so that the reset
  pins act directly on their domains during test. It is low in functional
  operation.
- ``scan_in`` and ``scan_out`` are timed in both modes, with the same budgets
  as the other ports on their edge.

Power
-----

The macro has one supply, ``VDD`` at 1.2 V and ``VSS``. Its pins are
TopMetal1 straps 4 um wide that run north to south over the full height,
``VSS`` at x = 5.88 + 30k um and ``VDD`` at x = 20.88 + 30k um (left edges,
k = 0 to 47), so the straps of the two nets alternate every 15 um. Two
short ``VDD`` straps at x = 13.32 um serve the north and ring bands.

The chip's grid must run TopMetal2 straps east to west across the macro and
connect them to every TopMetal1 strap of the same net with TopVia2. Where
two TopMetal2 lines run side by side for more than 50 um and one is wider
than 5 um, they must be 5 um apart (the kit's rule TM2.bR). The macro draws
nothing on TopMetal2.

The static IR drop that sign-off finds with every TopMetal1 strap held at
the supply is 0.327% in the region and 0.074% in the tile, 0.40% together
of the 2% that the specification allows. The chip's TopMetal2 straps,
bumps and package must stay within the remaining 1.6%. The region draws
278.5 mW at the typical corner in the testbench's sustained workload, its
four tiles included (about 232 mA).

Keep-outs
---------

The macro obstructs Metal1 to TopMetal1 over its whole outline. The chip
must not route over it on those layers, and may use only TopMetal2 there,
for its supply straps and, with the spacing rule above, for other wires.
The outline edge is the cell boundary, and abutted copies need no space
between them.

The macro holds no metal or Activ fill. The chip's fill step must fill it
on the flattened layout, since the kit's density rules fail on the macro
alone (107 windows with the kit's full deck). The same deck marks the
memories' own Metal1 pin shapes as off the 5 nm grid (1,024 places in each
of the 12 memories). These shapes come from the kit's memory layout and
are merged unchanged.

What was checked
----------------

======================================  =================================================
view                                    checked against
======================================  =================================================
GDS                                     DRC and LVS at sign-off, the tile's cell not
                                        empty
LEF                                     supply pins on TopMetal1, and the floorplan
                                        check on the placed layout (pin sides, facing
                                        neighbor pins, layers). For the grade, release
                                        1.2's LEF in everything but the antenna
                                        figures (``make grade-lef``)
Liberty, slow, typical and fast         the flat design's port timing on sign-off
                                        parasitics, timed in OpenROAD, within 50 ps
                                        (worst 10.2 ps in release 1.0 and 13.3 ps in
                                        release 1.1, hold of ``paddr[2]``)
Liberty, slow and fast                  two copies abutted, setup and hold on the
                                        neighbor bus
netlists, SPEF                          written by the sign-off command from the final
                                        layouts, and timed flat by the project's check
SDC, each mode and corner               every endpoint's slack equal to the committed
                                        constraints' at that corner alone, and to
                                        sign-off's
======================================  =================================================

Each SDC names the register that sign-off takes at its corner as the
reference of each clock's port budgets (the one nearest the mean
arrival), so every endpoint slack matches sign-off's within 0.003 ps when
the file is read in OpenROAD with only that corner loaded. A flow that
takes one file per mode can use the slow one, which moves port slacks at
typical and fast by up to 2.0 ps and 5.7 ps. Another timer may take the
reference register's latency differently. Our place and route tool takes
its early latency for the setup of an output, which put output slacks up
to 200 ps from sign-off's. Case analysis and load limits are written pin
by pin without their comments.

Estimates: the power and IR drop figures come from one corner (typical)
and one workload, and the IR drop assumes an ideal supply at every
TopMetal1 strap.

The 160 MHz grade
-----------------

The grade runs ``clk`` at 6.25 ns with ``pclk`` at 20 ns and the same
ports, pins, outline, layers and supply pins, so a chip floorplan made for
release 1.2 takes it unchanged. Release 2.1 is the grade laid out again
from release 1.3's RTL, so it carries the lock phase fix, and its tile is
release 2.0's. ``make grade-handoff`` writes its files to
``build/handoff_160`` with the same names and a ``MANIFEST`` of their own.

- The neighbor bus gives a copy's ``nbr_w_*`` outputs 3.10 ns and the next
  copy's ``nbr_e_*`` inputs 3.10 ns, so 50 ps of the 6.25 ns cycle are
  left for the abutment, where no wire is routed.
- The other budgets of the locked limits are 2.85 ns for ``smp_*`` and
  ``l1a``, and 3.40 ns for ``hit_*`` and ``ro_*``. APB and scan keep theirs.
- The abstract's outline, pins, layers, obstructions and supply pins equal
  release 1.2's statement for statement (``make grade-lef``).
- The antenna figures of each pin (gate and diffusion areas, partial metal
  and cut areas, and area ratios) come from the grade's own wires and
  buffers between the pin and its first cell. They differ from release
  1.2's on 747 of the 768 pins, and they are part of the hand-off.
  The chip's antenna check must read them from the grade's LEF
  (``build/handoff_160/rtu_region.lef``) for every copy of the grade, even
  where the floorplan was made with release 1.2's LEF. ``make grade-lef``
  lists each figure that differs, pin by pin, in
  ``build/rtu_region_160/abstract/antenna_differences.csv``.
- The grade's clock tree gives ``clk`` 2.02 ns of latency and 0.182 ns of
  skew at the slow corner in the region's own tree, and the flat check
  1.84 to 2.11 ns over every sink.

Release 3.0
-----------

Release 3.0 has release 1.3's function, clocks, budgets, ports, pins,
outline and layers, so a chip floorplan made for release 1.3 takes it
unchanged. ``make low-power-handoff`` writes its files to
``build/handoff_lp`` with the same names and a ``MANIFEST`` of their own.
What differs for the chip:

- Power. The region draws 246.2 mW at the bench's workload and 102.3 mW
  with both clocks running and no lock (typical corner), against 279.9 mW
  and 137.8 mW for release 1.3. The IR drop is 0.248%.
- Supply pins. One segment of the VDD TopMetal1 strap in the west edge
  strip, beside the ring memories, spans 292.48 to 1,151.48 um where
  release 1.3's spans 393.28 to 1,252.28 um, because the ring band stands
  lower. Every other supply pin is release 1.3's.
- Views. Every timing view is release 3.0's own, written from its final
  layout with sign-off's extraction of each corner. The tile's LEF and
  views change with its taller outline, while the region's abstract does
  not. The neighbor bus between two abutted copies keeps +2.24 ns of setup
  and +1.63 ns of hold at the slow corner and +4.89 ns and +0.59 ns at the
  fast one.
- Antenna figures. They come from release 3.0's own wires and buffers
  between each pin and its first cell and differ from release 1.3's on 744
  of the 768 pins. The chip's antenna check must read them from release
  3.0's LEF (``build/handoff_lp/rtu_region.lef``). ``make low-power-lef``
  lists each figure that differs, pin by pin, in
  ``build/rtu_region_lp/abstract/antenna_differences.csv``.
- Clock tree. The flat check gives 2.01 to 2.30 ns of latency and 0.296 ns
  of skew at the slow corner over every flop and memory.
- Scan. With ``scan_en`` high the new gated registers load in every cycle,
  as the interface note says for the others. The filter's bank turn needs
  no core reset after a scan shift.
