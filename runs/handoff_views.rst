Hand-off views of the region
============================

``make handoff`` collects the region's final layout and its views in
``build/handoff``. The figures below are from the layouts of the flow at
commit ``6159e5c`` and later, which the flow rebuilds unchanged. Everything is written from the final databases (the
region after its hold ECO, ``7_eco``, and the tile's ``6_final``) with the
sign-off command's own extraction of both levels (``make extract``), so
that the views, the netlists and the parasitics describe the layout that
sign-off judged.

==============================  ===========  ===================================================
file                            bytes        content
==============================  ===========  ===================================================
``rtu_region.gds``              87,999,894   ``7_eco.gds``, tile and memories merged
``rtu_region.lef``              377,711      abstract, 766 signal pins on Metal3 and Metal4,
                                             VDD and VSS on TopMetal1, obstructions
``rtu_region_slow.lib``         2,580,739    timing view, one corner a session
``rtu_region_typ.lib``          2,601,621
``rtu_region_fast.lib``         2,588,397
``rtu_region.v``                2,096,827    netlist with every cell on a signal net
``rtu_tile.v``                  3,491,277
``rtu_region_slow.spef``        28,743,806   sign-off extraction, maximum RC
``rtu_region_fast.spef``        28,743,806   sign-off extraction, minimum RC
``rtu_tile_slow.spef``          29,569,971
``rtu_tile_fast.spef``          29,569,971
``rtu_region_func_slow.sdc``    402,306      stand-alone constraints of each mode
``rtu_region_func_typ.sdc``     397,618      and corner, one corner a session
``rtu_region_func_fast.sdc``    407,040
``rtu_region_shift_slow.sdc``   402,966
``rtu_region_shift_typ.sdc``    398,278
``rtu_region_shift_fast.sdc``   407,714
``MANIFEST``                    2,382        size, sha256 and commit of each file
==============================  ===========  ===================================================

In the release run (``make signoff`` on a clean checkout of ``286dc3d``)
the manifest names that commit, and the files had the sizes above. The
constraints were then one file for each mode, written with the three
corners loaded (``rtu_region_func.sdc``, 409,714 bytes, and
``rtu_region_shift.sdc``, 410,384), and the manifest had 1,796 bytes. The
figures below were the same in that run, except those under Constraints,
which are new. A clean run of the target took 40 s. Made one at a time,
the GDS check and copy took 7 s and each view 3 to 5 s. A second ``make
handoff`` rebuilt nothing in 6 s, and a second clean run gave the same
Liberty and constraints files, byte for byte. With the six constraints
files, a clean ``make LEVEL=rtu_region handoff-files`` takes 126 s, and a
second clean run gave the same six files again.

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
sign-off reads them too (run record Tile views at the sign-off extraction).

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

These figures are from the place and route tool's timer. The check now
runs in OpenROAD, the timer of sign-off, against port figures timed on
paths, hold and the earliest clock-to-output included. There the worst
figure is 10.2, 6.0 and 4.0 ps at slow, typical and fast
(run record Port timing of the hand-off views in two timers).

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

Sign-off times each mode at each corner in a session of its own, and
counts the port budgets from the register nearest that corner's mean
clock arrival. That register differs from corner to corner, so the
constraints are now written once for each mode and corner
(``rtu_region_func_slow.sdc`` and so on). Each file is written from the
committed mode file in a session with only its corner's libraries and
SPEF loaded, and is then timed alone at that corner in a new session. The
check fails the file if any endpoint's slack differs from the committed
file's by more than 0.1 ps, if an endpoint is timed by one file only, or
if the file holds ``source``, a variable, a path under ``/opt``, the
flow's ``::rtu_views`` or ``::clock_tree_built``, or a library name.

======  ======  ================================  ==========================  ===============  ==========
mode    corner  clk reference                     pclk reference              endpoint slacks  worst (ps)
======  ======  ================================  ==========================  ===============  ==========
func    slow    ``u_pedestal.tile_data[90]``      ``u_apb.prdata[12]``        23,502           0.000
func    typ     ``u_sample_in.data[71]``          ``u_apb.hold_wdata[22]``    23,502           0.000
func    fast    ``u_ring.g_memory[1].held[12]``   ``u_apb.hold_wdata[16]``    23,502           0.000
shift   slow    as in func                        as in func                  26,093           0.000
shift   typ     as in func                        as in func                  26,093           0.000
shift   fast    as in func                        as in func                  26,093           0.000
======  ======  ================================  ==========================  ===============  ==========

The endpoint slacks are 11,870 max and 11,632 min in func, and 14,461 max
and 11,632 min in shift. We also compared them with a slack run of the
sign-off command on the same layout (``--only slack``). It chose the same
registers at every corner, and the written files give every one of its
endpoint slacks to within 0.003 ps, which is the rounding of its report.
The release's files, one for each mode, had been recorded with port
slacks up to 8 ps (slow), 76 ps (typical) and 54 ps (fast) from sign-off's,
and 142 ps at ``scan_out[0]`` to ``scan_out[3]``.

These sessions run in OpenROAD, on the sign-off command's own database of
the layout in the extraction folder. The place and route tool, with one
corner loaded, did not reproduce sign-off:

- It counted the 12 memory clock pins among the registers, and its
  register latencies differed from sign-off's by up to 1 ps. The means
  moved by up to 0.3 ps, and it chose ``u_ring.g_memory[1].held[32]`` at
  typical and ``held[43]`` at fast.
- It times an output delay from the reference register's early latency
  for setup and from its late latency for hold, with reconvergence credit.
  Sign-off takes the late latency for setup and the early one for hold,
  without credit. At slow, with the same register, ``hit_data[43]`` had
  1.719 ns of setup slack there and 1.920 ns at sign-off, and output slacks
  differed by up to 200 ps. Paths from the inputs differed by up to 11 ps.
- Register-to-register slacks differed by up to 55 ps at slow (hold at
  ``u_pedestal.tile_data[15]``, where one ``sg13g2_a221oi_1`` arc was
  50 ps faster).

The written files keep what the committed ones compute, not how:

- Each file names the reference registers of its own corner and holds for
  this layout only.
- No single file per mode is kept. A flow that reads one file per mode can
  take the slow one. At typical and fast the slow registers move the port
  budgets by up to 2.0 ps and 5.7 ps, so 1,680 endpoint slacks change by
  more than 0.1 ps, and all others stay equal.
- The input drivers are always written, as in sign-off's modes. The views'
  form without them (``::rtu_views``) is not kept.
- Clocks are always propagated, so the files are for the built tree only.
- Case analysis on the tiles' edge inputs and the memory load limits are
  written out pin by pin, and the comments are lost, so the written files
  would not pass sign-off's rule that each exception carries one.
- Each file takes 18 to 20 s, a session of 10 to 12 s that writes it and
  one of 7 to 9 s that times it, so the six files take close to two
  minutes of a run.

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
  ``::clock_tree_built``, ``if`` and variables. ``make LEVEL=rtu_region
  handoff-sdc-case`` times the func file of the slow corner with the
  ``smp_data[5]`` input delay at 3.001 ns instead of 3.000 ns
  (``tests/cases/handoff_sdc/input_delay.sed``), and passes only if the
  check fails. It failed with 1.000 ps at ``u_sample_in.data[5]``. The
  slow file timed at typical failed with 2.0 ps. Slacks files cut to 100
  lines, empty, or with one line repeated failed on the endpoints timed by
  one file only, on no endpoints and on the repeated endpoint.

Not checked
-----------

- Transition and load dependence of the tables is no longer compared,
  since the check in OpenROAD compares figures at zero input slew.
- Transition tables and pin capacitances are not compared.
- The written constraints were read only by OpenROAD, not by another
  timer, and were not checked against the sign-off command's constraint
  rules.
- The comparison with the sign-off command's slacks was run once, by
  hand. ``make handoff`` compares the written files with the committed
  ones only.
- The constraints sessions do not run the annotation check of the views,
  which stops in OpenROAD on a port given to ``get_nets -of_objects``. The
  views check the same SPEF files.
- The LEF was not read back into a floorplan, and the GDS was not compared
  with the LEF.
