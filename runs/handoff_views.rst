Hand-off views of the region
============================

``make handoff`` collects the region's final layout and its views in
``build/handoff``. The figures below are from the layouts of the flow at
commit ``6159e5c`` and later, which the flow rebuilds unchanged. Everything is written from the final databases (the
region after its hold ECO, ``7_eco``, and the tile's ``6_final``) with the
sign-off command's own extraction of both levels (``make extract``), so
that the views, the netlists and the parasitics describe the layout that
sign-off judged.

=========================  ===========  ===================================================
file                       bytes        content
=========================  ===========  ===================================================
``rtu_region.gds``         87,999,894   ``7_eco.gds``, tile and memories merged
``rtu_region.lef``         377,711      abstract, 766 signal pins on Metal3 and Metal4,
                                        VDD and VSS on TopMetal1, obstructions
``rtu_region_slow.lib``    2,580,739    timing view, one corner a session
``rtu_region_typ.lib``     2,601,621
``rtu_region_fast.lib``    2,588,397
``rtu_region.v``           2,096,827    netlist with every cell on a signal net
``rtu_tile.v``             3,491,277
``rtu_region_slow.spef``   28,743,806   sign-off extraction, maximum RC
``rtu_region_fast.spef``   28,743,806   sign-off extraction, minimum RC
``rtu_tile_slow.spef``     29,569,971
``rtu_tile_fast.spef``     29,569,971
``rtu_region_func.sdc``    409,714      stand-alone constraints of each mode
``rtu_region_shift.sdc``   410,384
``MANIFEST``               1,796        size, sha256 and commit of each file
=========================  ===========  ===================================================

In the release run (``make signoff`` on a clean checkout of ``286dc3d``)
the manifest names that commit, and the files have the sizes above. The
figures below were the same in that run. A clean run of the target took
40 s. Made one at a time, the GDS check and copy took 7 s, each view 3 to
5 s and each mode's constraints 7 to 8 s. A second ``make handoff``
rebuilt nothing in 6 s, and a second clean run gave the same Liberty and
constraints files, byte for byte.

Tile views
----------

The first views were built on the tile views that the region's flow reads
(``build/rtu_tile/views``). The flow writes those with the platform's
nominal RC, while the flat reference uses sign-off's extraction, so the
views check failed at every corner on the neighbor bus, which runs through
the tiles::

  1522 port figures compared with the flat design's paths (976 setup, 546 clock to output), worst 223.3 ps, 265 over the limit
     -223.3 ps  nbr_w_data[92] rising_edge cell_rise from clk

The hand-off views are now built on the tile's sign-off views (``make
signoff-views LEVEL=rtu_tile``), which the same script writes from the
tile's final database with each corner's sign-off SPEF. The region's
sign-off reads them too (region_tile_views.rst).

======  =================================  ==================================
corner  flow's tile views, worst (ps)      sign-off tile views, worst (ps)
======  =================================  ==================================
slow    223.3 (265 figures over 50 ps)     7.9
typ     87.7 (251 over)                    5.7
fast    69.2 (89 over)                     3.7
======  =================================  ==================================

Views check
-----------

``make -f signoff/checks.mk check-views`` compares the hand-off views with
a model written from the flat design (the region and four tiles as
netlists with their sign-off parasitics), table by table, and now also
with figures timed on paths in the same flat session: each input's setup
as the model defines it (data path from the port, less the capture clock's
insertion delay, plus the setup time) and each output's clock-to-output at
its load of 0.020 pF. The view's delay arcs are written without the 5%
derates, which the timer that reads the view applies itself, but its setup
tables hold them. The outputs are therefore timed without derates and the
inputs with them. The figures are read from the view's tables at zero
input slew.

======  ================  ==============  ===========  ===========
corner  tables compared   worst (ps)      figures      worst (ps)
======  ================  ==============  ===========  ===========
slow    3069              2.9             1522         7.9
typ     3069              2.0             1522         5.7
fast    3069              1.5             1522         3.7
======  ================  ==============  ===========  ===========

The worst figure is ``nbr_w_data[40]`` at slow and the ``paddr`` setup into
pclk at typical and fast. The nine setup tables of ``rst_n``, ``presetn``
and ``test_mode`` are not compared, because every path from them is bound
by ``set_max_delay`` and none is a plain setup check in the flat design.
The minimum period of ``clk`` at typical differs by 28.5 ps and, as
before, is only listed.

Two abutted copies
------------------

``check-abutment`` reads the hand-off slow and fast views. All 98 bus pins
are timed.

======  ========================  ==========================
corner  flow's tile views (ns)    hand-off views (ns)
======  ========================  ==========================
slow    setup 2.745, hold 1.538   setup 2.519, hold 1.566
fast    setup 4.952, hold 0.555   setup 4.976, hold 0.529
======  ========================  ==========================

Constraints
-----------

Each mode's committed file is read on the final database with the three
corners loaded and the tree built, and written out. The written file is
then timed at each corner alone, and every endpoint has the same slack as
with the committed file in the three-corner session (69,918 endpoint
slacks in func and 69,942 in shift, worst difference 0.000 ps). A check
fails the file on ``source``, a variable, a path under ``/opt``, the flow's
``::rtu_views`` or ``::clock_tree_built``, or a library name.

The written files keep what the committed ones compute, not how:

- The port budgets count from the mean clock arrival, which the committed
  file finds on the layout and corner at hand. The written file names one
  register clock pin for each clock, the one nearest the mean at all three
  corners together (``u_pedestal.data_delay[0][185]`` for clk,
  ``u_apb.state[0]`` for pclk), and holds for this layout only.
- Against sign-off's own sessions, which choose a pin for each corner, the
  slack of paths from and to the ports differs by up to 8 ps at slow, 76 ps
  at typical and 54 ps at fast. ``scan_out[0]`` to ``scan_out[3]`` differ by
  up to 142 ps, because their launching flops share clock tree with the
  reference register, whose choice changes the reconvergence credit. The
  worst slack of each corner does not change.
- The input drivers are always written, as in sign-off's modes. The views'
  form without them (``::rtu_views``) is not kept.
- Clocks are always propagated, so the files are for the built tree only.
- Case analysis on the tiles' edge inputs and the memory load limits are
  written out pin by pin, and the comments are lost, so the written files
  would not pass sign-off's rule that each exception carries one.
- With several corners loaded, the driving cells were written with the
  slow library's name, and the file could not be read at typical or fast.
  The recipe removes the library name, so that each corner finds its own
  ``sg13g2_buf_2``.

Seen to fail
------------

- Views: a copy of the slow view with the late ``cell_rise`` of
  ``hit_valid`` 60 ps later (``tests/cases/views/shift_arc.py``) failed on
  the table (60.0 ps) and on the figure (60.2 ps). A figures file with the
  setup of ``smp_data[0]`` 60 ps earlier failed on the figure alone, and one
  cut to three lines failed on the missing figures.
- Annotation: a region SPEF without the net of ``hit_valid`` stopped the
  view with one loaded driver without parasitics (``output3698/X``).
- GDS: a copy with the ``rtu_tile`` cell cleared failed (0 shapes).
- LEF: VDD moved to Metal5 failed, and so did a LEF without VSS.
- Constraints: the committed func file failed the stand-alone check on
  ``source``, variables and ``::clock_tree_built``. The three-corner file
  with the library name failed on ``-library`` and did not read at typical.
  A written file with the ``smp_data[5]`` input delay at 2.9 ns instead of
  3.0 ns failed with a slack difference of 100 ps.

Not checked
-----------

- Hold tables and the early clock-to-output are compared only with the
  flat model, not with paths.
- Transition tables and pin capacitances are not compared.
- The written constraints were not read by another timer, nor checked
  against the sign-off command's constraint rules.
- The LEF was not read back into a floorplan, and the GDS was not compared
  with the LEF.
