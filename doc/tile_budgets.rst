Tile outline and port budgets
=============================

The four tiles of the region are copies of one hard macro, ``rtu_tile``,
placed in a row with 40 um channels between them. This note derives the
tile outline from its synthesis and splits each register path that crosses
the tile boundary into a part inside the tile and a part outside. The
constraints in ``constraints/rtu_tile_*.sdc`` carry these numbers.

Outline
-------

The width is fixed by the region: four tiles of 320 um, three channels of
40 um and two edges of 20 um make the 1,440 um of the region. The height
follows from the cell area at 62% utilization. We count flops at the area of
their scan twins, because every flop is replaced by one before placement.

=========================  ========  ==========
item                       cells     area (um2)
=========================  ========  ==========
flops, as scan flops       4,339     275,653
other cells                16,650    166,839
total                      20,989    442,492
=========================  ========  ==========

At 62% the core needs 713,697 um2. The core is 315.84 um wide (658 sites of
0.48 um, with 1.92 um and 2.24 um to the west and east edges), so it needs
598 rows of 3.78 um, which is 2,260.44 um. With one row of margin at the
north and south edges the tile is 320 by 2,268.00 um. ``make outline``
repeats this count on the current netlist, and the outline in
``flow/rtu_tile/config.mk`` is set from it.

The tile band of the region's first floorplan is 2,360 um tall, so the
tile leaves 92 um of it free.

Pins
----

=========  =====  =======================================================
edge       layer  pins
=========  =====  =======================================================
north      M2     ``clk`` in the middle, ``smp_valid`` and ``smp_first``
                  beside it, the samples of column 0 to the west and of
                  column 1 to the east, at 3.36 um
south      M2     ``cfg_*`` to the west, ``ring_*`` in the middle under the
                  channel between the two ring memories, then ``hit_*``,
                  ``stat_nbr_err``, ``rst_n``, ``scan_en``, ``test_mode``
                  and the scan chains, at 1.44 um
west       M3     ``nbr_w_*``, ``win_w_out_*``, ``win_w_in_*``
east       M3     ``nbr_e_*``, ``win_e_in_*``, ``win_e_out_*``
=========  =====  =======================================================

``rst_n`` enters from the south, because the released reset comes from the
region's registers in the south band, as the configuration bus does.

Each west pin has the same height as the east pin that it meets across the
channel (``nbr_w_data[i]`` and ``nbr_e_data[i]``, ``win_w_out_*`` and
``win_e_in_*``, ``win_w_in_*`` and ``win_e_out_*``), so the channel wires
are straight. The rows are 3.36 um apart and centred on the edge. Within
each bus the bits of the first, third and second column alternate, so a
passed-through bit leaves the tile one row (3.36 um) from where it enters.
It cannot be the same row, since the entering bit and the bit that meets
the leaving one across the channel are both east pins.

Port budgets
------------

Budgets count from the mean clock arrival at the registers of the tile. The
clock period is 6.666 ns and the setup uncertainty 0.2 ns, so 6.466 ns are
split between the tile and what lies outside it. Every input is driven by
``sg13g2_buf_2`` and every output carries 20 fF.

=====================================  ==========  ===============  ==============
ports                                  direction   delay outside    left inside
=====================================  ==========  ===============  ==============
``smp_*``                              in          3.0 ns           3.466 ns
``cfg_*``, ``rst_n``, ``test_mode``,   in          3.0 ns           3.466 ns
``scan_in``
``cfg_rdata``, ``ring_*``, ``hit_*``,  out         3.0 ns           3.466 ns
``stat_nbr_err``, ``scan_out``
``nbr_e_*``, ``win_e_in_*``,           in          4.466 ns         2.0 ns
``win_w_in_*``
``nbr_w_*``, ``win_w_out_*``,          out         4.466 ns         2.0 ns
``win_e_out_*``
pass-through columns                   in to out   port to port     1.0 ns
``scan_in``, ``scan_out`` (shift)      in, out     10.0 ns          30 ns
=====================================  ==========  ===============  ==============

The samples come from the subtract registers of the north band, at most
about 800 um above the tile. Configuration and the released reset come from
the region's registers in the south band, and the ring data and hit bits go
to the ring memories' write registers and to the hit stage. These paths
cross the ring band, so we give the outside and the inside about half the
cycle each.

Neighbor chain
--------------

A tile passes the first column of its east input to its west output, and
the last column of its west window input to its east window output, without
a register. The longest such path starts at a register in one tile, crosses
the next tile combinationally and ends at a register in the tile after
that, or at a region pin. We give a register path 2.0 ns inside a tile, a
pass-through 1.0 ns, and each channel or edge 0.05 ns of wire.

=========================================  =============================  ========  ========
path                                       parts (ns)                     sum (ns)  limit
=========================================  =============================  ========  ========
tile k+1 register through tile k to        2.0 + 0.05 + 1.0 + 0.05 + 2.0  5.10      6.466
tile k-1 register
region ``nbr_e`` pin through tile 3 to     3.3 + 0.05 + 1.0 + 0.05 + 2.0  6.40      6.466
tile 2 register
tile 1 register through tile 0 to          2.0 + 0.05 + 1.0 + 0.05        3.10      3.166
region ``nbr_w`` pin
region ``nbr_e`` pin to tile 3 register    3.3 + 0.05 + 2.0               5.35      6.466
=========================================  =============================  ========  ========

The region's pin budgets (3.3 ns each way) set the margin of 66 ps on the
second and third rows. Window data have no region pins, because the region
drives the window inputs at its edges invalid.

A single port delay cannot describe both ends of a pass-through. An input
delay of 4.466 ns on the east input and an output delay of 4.466 ns on the
west output are right for the register paths that start and end at these
pins, but a pass-through never meets both at once. The SDC therefore bounds
each path from a neighbor input to a pass-through output with
``set_max_delay``. The timer counts the port delays and the setup
uncertainty into such a bound, so it is written as 4.466 + 1.0 + 4.466 +
0.2 = 10.132 ns, which leaves exactly 1.0 ns for the path inside the tile.
The pass-through outputs are bits 64 to 95 of ``nbr_w_data``, bits 96 to
143 of ``win_w_out_data``, bits 0 to 47 of ``win_e_out_data`` and bit 1 of
each window output valid (at 16 rows).

Modes
-----

The functional mode holds ``scan_en`` low, and shift mode holds it high,
which also opens every clock gate. ``test_mode`` reaches no logic in the
tile, so it is timed as an ordinary input and has no case analysis. Shift
mode runs ``clk`` at 40 ns and keeps every other budget of the functional
mode.

Ports behind the clock tree
---------------------------

Once the tree is built, every port delay counts from the clock arrival at
a reference register near the mean arrival. The timer adds that arrival to
the start of a pass-through path but not to the end of its
``set_max_delay``, so the constraints add the mean arrival to the bound.
Sign-off times one corner in a session, where this is exact. The flow
loads the slow and fast corners together and takes the larger arrival,
which leaves the fast corner a looser bound.

Place and route read ``constraints/rtu_tile_flow.sdc``. It is the
functional mode with ``scan_en`` left free and timed like the other south
inputs (3.0 ns outside), so that the shift paths from flop to flop get
hold repair together with the functional paths. The sign-off modes hold
``scan_en`` by case analysis. These constraints also limit every edge to
1.0 ns, where the cells allow 2.5 ns. Without the limit a weak gate drove a
long wire with a 1.7 ns edge and lost 0.15 ns of setup slack between the
flow's nominal wires and the 12% more capacitance that sign-off extracts at
the slow corner.

Clock tree
----------

The region allows at most 5.1 ns of insertion delay and 0.7 ns of skew
over all its flops, the top's own tree included. The tile keeps its part
small, because the top balances its south band against the tile latency:

=======================  ============  ==========
quantity                 corner        limit
=======================  ============  ==========
insertion delay          slow          1.5 ns
skew at the flops        every corner  0.15 ns
fanout of any tree net   every corner  8
clock slew at the flops  typical       150 ps
=======================  ============  ==========

The tree starts at the ``clk`` pin in the middle of the north edge and
reaches flops 2.3 mm away. We build it of inverters alone, which take
about 0.3 ns less than a tree of buffers. The 32 clock gates of the window
registers are balanced with the free branches, and a gated flop arrives
within the spread of the others. ``make timing`` prints the insertion delay
and skew of all flops and of those behind gates, corner by corner.

The timing views carry the tree's latency as the clock tree path of
``clk``. They are written without the input driver, so their latency is
about 0.2 ns under that of the tile's own sign-off, which drives ``clk``
with ``sg13g2_buf_2``.

Scan chains
-----------

Every flop is replaced by its scan twin after the floorplan and stitched
by location after global placement. The flops are cut into eight stripes
of equal count from west to east. Chain j runs north through the west half
of stripe j and back south through its east half, so that both ends lie at
the south edge beside the scan pins. Each ``scan_in`` and ``scan_out``
reaches its chain through a buffer at the pin. The chains differ in length
by one flop at most, and the tile has no synchronizer that a chain could
end on.

The clock gates keep ``scan_en`` on their test enable, which opens them
during shift. Repair after placement builds ``scan_en`` into a buffer tree
of fanout 8.

``make scan-check`` shifts random data through each chain of the final
netlist while the functional inputs toggle, and measures the delay from
``scan_in`` to ``scan_out``. It fails if a chain passes nothing, if the
lengths do not add up to the flops of the netlist, or if they differ by
more than one.

The 160 MHz grade
-----------------

Release 2.0 runs ``clk`` at 6.25 ns, so 6.05 ns are split between the tile
and what lies outside it. The tile keeps its outline and pins. Each part
that the tile had inside at 6.666 ns is scaled by 6.25 / 6.666 and rounded
down to 0.05 ns, so that the tile never gets a larger share of the cycle
than at 150 MHz. The delay outside is what is left.

=====================================  ==========  ===============  ==============
ports                                  direction   delay outside    left inside
=====================================  ==========  ===============  ==============
``smp_*``, ``cfg_*``, ``rst_n``,       in          2.85 ns          3.20 ns
``test_mode``, ``scan_in``
``cfg_rdata``, ``ring_*``, ``hit_*``,  out         2.85 ns          3.20 ns
``stat_nbr_err``, ``scan_out``
neighbor and window inputs             in          4.20 ns          1.85 ns
neighbor and window outputs            out         4.20 ns          1.85 ns
pass-through columns                   in to out   port to port     0.90 ns
``scan_in``, ``scan_out`` (shift)      in, out     10.0 ns          30 ns
=====================================  ==========  ===============  ==============

The neighbor chain then sums as follows, with the region's own budgets of
3.10 ns on ``nbr_e`` and ``nbr_w``.

=========================================  ===============================  ========  ========
path                                       parts (ns)                       sum (ns)  limit
=========================================  ===============================  ========  ========
tile k+1 register through tile k to        1.85 + 0.05 + 0.9 + 0.05 + 1.85  4.70      6.05
tile k-1 register
region ``nbr_e`` pin through tile 3 to     3.1 + 0.05 + 0.9 + 0.05 + 1.85   5.95      6.05
tile 2 register
tile 1 register through tile 0 to          1.85 + 0.05 + 0.9 + 0.05         2.85      2.95
region ``nbr_w`` pin
region ``nbr_e`` pin to tile 3 register    3.1 + 0.05 + 1.85                5.00      6.05
=========================================  ===============================  ========  ========

The pass-through bound is written as 4.2 + 0.9 + 4.2 + 0.2 = 9.5 ns, plus
the mean clock arrival. ``constraints/rtu_tile_160_*.sdc`` carry these
numbers, and the tile's sign-off configuration of the grade gives the same
port budgets.
