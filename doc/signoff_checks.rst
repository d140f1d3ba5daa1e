Project sign-off checks
=======================

The sign-off command judges each level by itself. It times the region with
the tiles as their Liberty views and counts insertion delay and skew over
the region's own registers only. It does not compare a view with its
layout, does not abut two copies, does not measure TopMetal2 spacing, and
does not look for unknown outputs. The scripts in ``signoff/checks/``
cover these targets on the final results of both levels, and
``signoff/checks.mk`` runs them.

Use
---

From the checkout::

    make -f signoff/checks.mk check-signoff-scripts

This runs the five checks below, each even if one before it fails, and ends
with a line ``N passed, N failed``. Each check can also run alone as its own
target. Every check prints its figures and exits nonzero on a miss. A
missing file, a run that stops with an error, a report line that cannot be
read or a figure that is missing counts as a miss. The checks read the
final layouts under ``build/rtu_tile`` and ``build/rtu_region``, their
sign-off extraction (``make extract``) and the hand-off views (``make
handoff``). They bring those two up to date first, which reruns a stage of
the flow only where its inputs have changed. Their own files go to
``build/checks``. Timing runs use 4 threads (``CHECK_THREADS``).

====================  ==================================  =========================================
target                scripts                             passes when
====================  ==================================  =========================================
``check-flat``        ``flat_design.tcl``,                setup and hold WNS at least 0 in func and
                      ``flat_timing.tcl``,                shift at the slow and fast corners, clk
                      ``flat_summary.py``                 insertion delay at most 5.1 ns and skew at
                                                          most 0.7 ns, every driver annotated
``check-views``       ``flat_spef.py``,                   every input's setup and hold and every
                      ``flat_view.tcl``,                  output's latest and earliest
                      ``compare_views.py``                clock-to-output in the hand-off views
                                                          within 50 ps of the flat design's paths,
                                                          timed in OpenROAD, at slow, typical and
                                                          fast
``check-abutment``    ``abut_netlist.py``,                setup and hold met on all 98 neighbor bus
                      ``abut_timing.tcl``                 pins of two abutted copies, slow and fast
``check-tm2``         ``tm2_spacing.py``                  no TopMetal2 line wider than 5 um within
                                                          5 um of another over more than 50 um
``check-xprop``       ``tests/xprop/xprop_tb.sv``         no control output unknown after reset
====================  ==================================  =========================================

The limits stand once, in ``signoff/checks.mk``.

Flat timing
-----------

``flat_design.tcl`` reads the netlists and parasitics of the sign-off
command's own extraction of each level's final layout (``make extract``,
under ``build/LEVEL/extraction``). The netlists hold every cell on a signal
net, the antenna diodes and the hold ECO's delay cells included, and the
SPEF of each corner is extracted with that corner's rules (maximum RC at
slow, minimum RC at fast). The script links ``rtu_region`` with its four
``rtu_tile`` instances as netlists and reads the tile's SPEF once for each
instance (``read_spef -path``). A driver without parasitics fails the check.
A driver whose net has no load (the unread ``penable``) has nothing to
annotate and is counted apart. ``flat_timing.tcl`` then reads
``constraints/rtu_region_func.sdc`` or ``rtu_region_shift.sdc`` with the
clock tree built, one mode and one corner in a session. The memories are
timed by the flow's copies of their Liberty in ``build/sram_views``, or by
the PDK's own where those are missing.

The insertion delay of a clock pin is taken midway between its early and
late arrival of the rising ``clk`` edge, as the sign-off command does. The
sinks are every flop of the region and of the four tiles and the twelve
memory clock pins (20,235 in all), and the clock gates themselves are left
out. The skew is the spread of these values at each corner. ``pclk`` is
not counted.

Limits:

- The region's layout is timed as it was built. If the tile is rebuilt
  after the region, the flat run joins the new tile with the old region.
- The typical corner is not timed flat.

Timing views
------------

``check-views`` judges the Liberty files of ``make handoff`` at the slow,
typical and fast corners. They are written from the region's final
database (after its hold ECO), each corner in a session of its own, with
that corner's sign-off extraction and the tile's views, which are written
the same way from the tile's final database. The check times the flat
design in OpenROAD, the timer of sign-off, on one SPEF that
``flat_spef.py`` merges from both levels, since OpenROAD keeps the
parasitics of a net on its top net and would drop the tile's part of each
net that crosses a tile pin. Each input's setup and hold (the data path
from the port against the capture clock's insertion delay and the
register's constraint) and each output's latest and earliest
clock-to-output at its load are timed on paths. ``compare_views.py``
reads the view's tables at the same point and fails where one of these
figures differs by more than 50 ps or where the view lacks a table.

The figures are timed at two points, each corner in a session of its own.
The first is the constraints' own, with every input at a zero transition
and 20 fF on each output. The second loads the ports, with a transition of
150 ps on every input (the clock slew limit) and 60 fF on each output, so
that the tables' slew and load dependence is compared too. OpenROAD keeps
the reduced parasitics of a net when the load on its port changes after a
timing update, so the loaded session reads the SPEF again after setting
the loads. Each figures file names its input transition.

The setup tables of ``rst_n``, ``presetn`` and ``test_mode`` are
not compared with paths, because every path from them is bound by
``set_max_delay``.

Limits:

- The tables are compared at two points only. Other transitions and
  loads are not checked.
- Transition tables and pin capacitances are not compared.

Two abutted copies
------------------

``abut_netlist.py`` writes a netlist with two ``rtu_region`` instances in
which the east copy's ``nbr_w_*`` drive the west copy's ``nbr_e_*`` and
nothing else is connected. ``abut_timing.tcl`` reads the hand-off view at
the slow or fast corner and times the bus at 6.666 ns with the region's
uncertainty (0.2 ns setup, 0.05 ns hold) and 5% derates.

The chip's clock is taken to arrive at both copies' ``clk`` pins at the same
time, with no wire between the copies. Each copy's own insertion delay and
its spread come from its view. The clock is propagated, because with an
ideal clock the timer sets the copies' clock pins back by their tree
latency, which made setup and hold 0.26 ns better than they are. A chip
tree that reaches the two copies at different times takes that difference
off the slack found here.

TopMetal2 spacing
-----------------

``tm2_spacing.py`` reads each level's final GDS with KLayout, flattens
TopMetal2 (134/0 drawing and 134/2 pin) under the top cell and merges it.
Lines wider than 5 um are found by shrinking the layer by 2.5 um and growing
it back. A spacing check with projection metrics then finds every pair of
facing edges closer than 5 um along more than 50 um, and a pair counts
where either edge lies on a wide line. Supply straps and rings are shapes
like any other. The script also counts the TopMetal2 shapes, which the
plan keeps at none, and fails on a layout without Metal1 shapes, which was
not read as an IHP layout.

Limits: a notch inside one wide line is counted as a fault, and the
inductor exception of the PDK's rule is not applied, since the macro has no
inductor.

Unknown control outputs
-----------------------

``tests/xprop/xprop_tb.sv`` runs the region's RTL in four states with the
PDK's memory model (``FUNCTIONAL``) and ``tests/models/sg13g2_slgcp_1.sv``
for the clock gate. Both resets are asserted together for 20 ``clk`` cycles,
then the run bit is set and samples, neighbor data and L1 accepts arrive
for 150 cycles, ``rst_n`` is asserted alone for 16 cycles in mid-traffic,
and ``presetn`` alone for 4 ``pclk`` cycles, up to 400 ``clk`` cycles in
all. From one ``pclk`` cycle after the first reset to the end, the bench
checks ``nbr_w_valid``, ``nbr_w_first``, ``hit_valid``, ``hit_first``,
``ro_valid``, ``ro_first``, ``pready``, ``pslverr`` and ``scan_out`` in the
middle of every ``clk`` cycle and at every ``pclk`` edge. It fails on an
unknown value, and also when ``nbr_w_valid``, ``hit_valid`` or ``ro_valid``
never rises, since outputs held low would show nothing.

Limits: the inputs carry known values throughout, the data outputs are not
checked (``ro_data`` is unknown where the ring was never written), and the
netlist is not simulated.

Clock-tree slew
---------------

No constraints file sets ``set_max_transition -clock_path``, so there is no
clock-path slew limit to measure and no script for it.

Seen to fail
------------

Each check was run once on a bad input made in ``build/checks``:

- ``check-flat``: a copy of the func constraints with ``clk`` at 6.0 ns gave
  a setup WNS of -0.504 ns, a tile SPEF with three nets taken out left 12
  drivers unannotated, and a SPEF cut short stopped the session. Each
  failed.
- ``check-views``: in the place and route tool, a view with one setup table
  of ``nbr_e_data[5]`` moved by 60 ps failed at 58.5 ps, and a view without
  the early clock-to-output group of ``hit_valid`` failed on the missing
  tables. In OpenROAD, ``make -f signoff/checks.mk check-views-case`` moves
  the late ``cell_rise`` of ``hit_valid`` in the slow view by 60 ps and
  must see the check fail (60.7 ps).
- ``check-abutment``: a view with the setup of every ``nbr_e_data`` pin 3 ns
  later failed with a setup WNS of -0.585 ns, and a netlist with the west
  copy's ``nbr_e_valid`` left open failed on one unchecked pin.
- ``check-tm2``: six pairs of boxes added to the tile's GDS. The two pairs
  with a wide line 3 um from another over 200 um and 100 um failed. Wide
  lines 6 um apart, 4 um lines 3 um apart, and wide lines 3 um apart over
  40 um or exactly 50 um passed.
- ``check-xprop``: a copy of ``rtu_hit_out.sv`` without the reset of
  ``hit_first`` and its stage failed with 31 unknown samples.
