Port timing of the hand-off views in two timers
===============================================

The views check and the abutment check ran in the timer of the place and
route tool, while sign-off times with OpenROAD. That timer was known to
take output budgets and some register hold arcs differently from sign-off
(run record Hand-off views of the region), and the 50 ps target of the views had never been
measured with sign-off's timer. We timed the flat region with its four
tiles and the hand-off views of both releases in both timers, at slow,
typical and fast, and moved the two checks to OpenROAD.

All runs use the sign-off extraction of the final layouts. Release 1.0 is
``build/handoff`` with ``build/rtu_region/extraction``. Release 1.1 is the
tower mask layout of ``build/rtu_region_tower_mask/extraction``, whose
netlist and parasitics equal those of the release run (``make release`` on
``af2995a``), with the views of that run. The copy in
``build/handoff_tower_mask`` was older than the layout (see below). The
tile is ``build/rtu_tile/extraction`` in both.

Sign-off's timer
----------------

Sign-off runs ``openroad`` on its own database, SPEF and constraints of
the region, with the tile's sign-off views. We timed the same inputs of
release 1.1 (func, slow) in a script of our own with the same settings
(OCV, recovery and removal checks, gated clock checks, the SPEF read again
after the constraints) and compared every endpoint slack with the
sign-off run's. The place and route tool cannot read that database, so it
read the same layout as DEF.

===========================  ==================  ==================  ================
figure                       sign-off            OpenROAD            place and route
===========================  ==================  ==================  ================
setup WNS (ns)               0.021000            0.021000            0.019016
hold WNS (ns)                0.147651            0.147651            0.147560
endpoint slacks compared                         24,265              24,265
worst difference, outputs                        0.000 ps            202.8 ps
worst difference, registers                      0.000 ps            54.9 ps (hold)
slacks more than 1 ps off                        0                   5,501
session                                          13.7 s              1.3 s
===========================  ==================  ==================  ================

The place and route tool's outputs are off at ``hit_data[43]`` (setup) and
``hit_data[60]`` (hold), and its register hold at
``u_pedestal.tile_data[13]``, as recorded before. OpenROAD gives every
slack of sign-off to the last printed digit.

The flat design in OpenROAD
---------------------------

The flat check reads the tile's SPEF below each tile instance with
``read_spef -path`` and the region's SPEF on top. OpenROAD looks up a
net's parasitics by its top net, so the tile's part of each net that
crosses a tile pin was dropped:

=====================================  ===========  ====================
hierarchical SPEF read in              unannotated  partially annotated
=====================================  ===========  ====================
``openroad``, ``link_design -hier``    2,075        894
``sta``                                1            2,650
``openroad``, merged SPEF              0            0
=====================================  ===========  ====================

``signoff/checks/flat_spef.py`` therefore merges both levels into one SPEF
for each corner (131 MB, 14 s). Each of the 2,664 top nets that reach a
tile pin takes in the tile's net behind that port, and the pin becomes an
internal node. Coupling capacitors are grounded at their own net's node,
which is how both timers read a SPEF without
``-keep_capacitive_coupling``. OpenROAD links the netlists only against
LEF masters, so the technology, cell and memory LEFs are read first. In
the flat design, 304 tile outputs that the region leaves open have no
load, and are counted with ``penable`` as unloaded drivers (305). The
case analysis of the constraints on the edge window pins of ``u_tile1``
and ``u_tile2`` finds no pins, since they are gone once the design is
flat, and the constants come from the netlist instead.

Three things in the scripts differed between the timers. OpenROAD's
``with_output_to_variable`` runs its command in a scope of its own, which
left the port arrivals empty and stopped the session, so the command is
now passed as a list. OpenROAD reports no arrival at a port before a path
search, so one search runs first. Path ends have ``data_arrival_time`` in
both timers, where the ``arrival`` property is missing in OpenROAD.

OpenROAD's ``write_timing_model`` is no reference for the views. Its
constraints are scalars without the OCV derates, and it writes no early
arcs. The setup of ``smp_data[0]`` at slow is -1.694 ns there, against
-1.550 ns in the view at zero slew and -1.550 ns on the flat paths.

Views against the flat design
-----------------------------

The flat session now times hold and the earliest clock-to-output on
paths as well (3,044 figures at each corner: 976 setup, 976 hold, 546
latest and 546 earliest clock-to-output). The figures are read from the
view at zero input slew and at the output's load.

Worst difference in ps. "Tables" is the view against the place and route
tool's model of the flat design, "figures" the view against the timer's
own paths, and the last column the two timers' flat figures against each
other.

=======  ======  ==============  ==============  ==============  =================
release  corner  place and       place and       OpenROAD,       place and route
                 route, tables   route, figures  figures         against OpenROAD
=======  ======  ==============  ==============  ==============  =================
1.0      slow    2.9             7.9             10.2            10.2
1.0      typ     2.0             5.7             6.0             6.0
1.0      fast    1.5             3.7             4.0             3.3
1.1      slow    2.8             7.5             13.3            13.3
1.1      typ     2.2             5.1             7.8             7.8
1.1      fast    2.0             5.3             5.0             2.6
=======  ======  ==============  ==============  ==============  =================

Every view is within 50 ps in OpenROAD, so nothing in the views'
generation needed a change. Between the timers, setup and clock-to-output
agree within 2.4 ps at every corner. The larger differences are all hold
at the APB inputs into ``pclk`` (``paddr[2]``, ``pwrite``, ``pwdata[8]``).
There the view and the place and route tool agree within 0.7 ps, and
OpenROAD asks up to 13.3 ps less hold, so the views are pessimistic by
that much. The same tool was 54.9 ps off sign-off on register hold above.
As before, the minimum period of ``clk`` is only listed. It differs from
the model by 28.5 ps at typical in release 1.0 and by 31.5 ps at slow in
release 1.1.

The tower mask views in ``build/handoff_tower_mask`` were written at 22:19
from an earlier build of the ECO. Timed against the released layout they
were up to 719 ps off in both timers (``paddr[1]`` setup into ``pclk``),
which says nothing about the timers. ``make tower-mask-handoff`` brings
them up to date, and the check runs it first. We did not run it here.

Two abutted copies
------------------

The abutment check now runs in OpenROAD, with the technology LEF and the
hand-off LEF read first. Both timers give the same figures to the last
digit, since the copies are timed on their Liberty views alone.

=======  ======  ================  ===============
release  corner  setup WNS (ns)    hold WNS (ns)
=======  ======  ================  ===============
1.0      slow    2.5193            1.5655
1.0      fast    4.9762            0.5285
1.1      slow    2.5170            1.5621
1.1      fast    4.9759            0.5261
=======  ======  ================  ===============

All 98 bus pins are timed in each run.

Flat check
----------

``check-flat`` stays in the place and route tool. We ran its scripts in
both timers once, on release 1.1 (OpenROAD on the merged SPEF):

======  ======  ====================  ====================  =========================
mode    corner  setup WNS (ns)        hold WNS (ns)         latency min, max, skew
======  ======  ====================  ====================  =========================
func    slow    0.0015 / 0.0210       0.1476 / 0.1477       2.4649, 2.8672, 0.4023 /
                                                            2.4645, 2.8677, 0.4032
func    fast    1.7652 / 1.8520       0.0330 / 0.0333       1.1579, 1.3320, 0.1741 /
                                                            1.1578, 1.3317, 0.1740
shift   slow    0.0190 / 0.0210       0.1476 / 0.1477       as func
shift   fast    4.0878 / 4.0884       0.0331 / 0.0333       as func
======  ======  ====================  ====================  =========================

The first figure of each pair is the place and route tool's. Hold, the
latencies and the register endpoints agree within 1 ps. The setup WNS
differs by 19.5 ps at slow and 86.8 ps at fast, in both cases at
``scan_out[2]``, whose output budget the place and route tool counts from
the reference register's early latency. Its figure is the lower one, and
sign-off's region WNS is 0.021 ns (slow) and 1.848 ns (fast). The check
passes in both timers, so we left it where it is.

Seen to fail
------------

``make -f signoff/checks.mk check-views-case`` shifts the late
``cell_rise`` of ``hit_valid`` in the slow view by 60 ps
(``tests/cases/views/shift_arc.py``) and passes only if the check fails::

  3044 port figures compared with the flat design's paths, worst 60.7 ps, 1 over the limit
    setup          976 figures, worst    7.3 ps
    hold           976 figures, worst   10.2 ps
    output         546 figures, worst   60.7 ps
    output_min     546 figures, worst    7.8 ps
      +60.7 ps  hit_valid rising_edge (late) cell_rise from clk
  timing view .../case_slow.lib: FAIL

By hand, a slow view with the hold of ``smp_data[0]`` 60 ps later failed
at 60.8 ps, and a figures file without its hold lines failed on the hold
tables without a figure. A merged SPEF without one tile net stopped the
session with one driver without parasitics (``u_tile0/_17655_/Y``). The
merge stops on two SPEFs with different units and on a top SPEF without
a tile instance. During the work, a grouping error that searched only the
first port of each group lost 1,882 figures and also failed the
comparison.

Run times
---------

On 4 threads, with other jobs on the machine:

======================================  ==========================
step                                    time
======================================  ==========================
views check, one corner, before         10.7 s (place and route)
flat port figures, one search a port    4 min 25 s (OpenROAD)
flat port figures, grouped searches     55 to 75 s (OpenROAD)
SPEF merge, one corner                  14 s
``check-views``, three corners          3 min 25 s with the merges (1.0),
                                        3 min 1 s without (1.1)
``check-abutment``, two corners         1 s
flat timing, one mode and corner        39 to 40 s (OpenROAD), 3 s (place and route)
======================================  ==========================

Most of a flat session is reading the design (17 to 28 s) and the
constraints, whose mean clock arrivals need a full timing (23 to 28 s).
Each path search from a port costs a pass over the whole design (about
0.18 s), so the inputs whose fanouts end on different registers now
share one search. The 491 inputs take 20 searches of each edge, and the
figures are the same as with one search for each port and edge. A merged
SPEF is kept in ``CHECK_DIR/spef`` and made again only when an input is
newer. The views checks of the two releases in ``make signoff`` take
about 6 to 7 minutes, against about 1 minute before.

Not checked
-----------

- The views check no longer compares the views table by table with a
  model of the flat design, so the slew and load dependence of the
  tables is no longer checked. The figures are taken at zero input slew
  and at the constraints' output load. The check has since gained a
  second, loaded point (record "Timing views at a loaded point").
- Transition tables and pin capacitances are not compared, as before.
- Sign-off's timer was compared on one mode and corner of release 1.1
  only.
- The merged SPEF holds no coupling capacitors and is only fit for timing
  without crosstalk.
- The tower mask views in ``build/handoff_tower_mask`` were not rebuilt.
