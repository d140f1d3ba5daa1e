Timing views at a loaded point
==============================

The views check compared each view with the flat design at one point only,
the constraints' own: every input at a zero transition and 20 fF on every
output. The views' dependence on the clock transition and on the output
load was therefore unchecked. The check now times the flat design a second
time, with a transition of 150 ps on every input, the clock slew limit, and
60 fF on every output, and reads the views' tables at that point.

First run
---------

The first loaded run on release 1.2's hand-off views (the release run's
build of ``62b6e9a``) set the transition and the load after the
constraints, in the same session, and failed at slow and fast::

  3044 port figures compared with the flat design's paths, worst 181.9 ps, 682 over the limit
    setup          976 figures, worst    6.0 ps
    hold           976 figures, worst   13.6 ps
    output         546 figures, worst  181.9 ps
    output_min     546 figures, worst  178.1 ps
     +181.9 ps  hit_data[2] rising_edge (late) cell_rise from clk

The transition alone passed (worst 13.6 ps). With the load alone, every
output's arrival in the flat design stayed exactly where it was at 20 fF
(``hit_data[2]`` at 3.62892 ns in both), also after invalidating the
delays. A session that read the SPEF again after ``set_load`` moved
``hit_data[2]`` by 188 ps (derated), and back to 20 fF it returned to the
first figure:

================================  =================
flat session                      ``hit_data[2]``
================================  =================
constraints (20 fF)               3.8104 ns
``set_load 0.060``                3.8104 ns
SPEF read again                   3.9982 ns
20 fF, SPEF read again            3.8104 ns
================================  =================

OpenROAD keeps a net's reduced parasitics when the load on its port changes
after a timing update, and the constraints' mean clock arrivals make that
update. The view was right: ``hit_data[2]`` is driven by an
``sg13g2_buf_1`` whose table rises by 4.35 ps/fF at slow, and the view's
table rises by 4.47 ps/fF. The loaded session now reads the SPEF again
after setting the loads.

Result
------

``make signoff`` on a clean checkout of ``10e0316`` (72 minutes, SIGNOFF
PASS for all four configurations) ran the check on the hand-off views of
each release. Worst difference of 3,044 port figures, in ps, at the
constraints' point and loaded:

=========  ==================  ==================  ==================
release    slow                typ                 fast
=========  ==================  ==================  ==================
1.0        10.2, 10.4          6.0, 6.3            4.0, 3.6
1.1        13.3, 13.6          7.8, 8.1            5.0, 4.6
1.2        13.4, 13.6          7.9, 8.2            5.0, 4.6
=========  ==================  ==================  ==================

The worst difference moves by at most 0.4 ps between the two points, so
the views follow the flat design's transition and load dependence at this
point. At slow the worst figure is the hold of ``paddr[2]`` against
``pclk`` at both points. Each loaded session takes about as long as one at
the constraints' point, and the three corners of each release run beside
the other three.

Seen to fail
------------

``make -f signoff/checks.mk check-views-case`` now also writes a slow view
whose late ``cell_rise`` of ``hit_valid`` is 80 ps later from the second
clock transition of its table on (``shift_arc.py --from-row 1``). At the
constraints' point, which reads the first row, it passes. Loaded, it fails
(release 1.0's views, after the run above)::

  3044 port figures compared with the flat design's paths at an input transition of 150 ps, worst 80.8 ps, 1 over the limit
    setup          976 figures, worst    6.8 ps
    hold           976 figures, worst   10.4 ps
    output         546 figures, worst   80.8 ps
    output_min     546 figures, worst    7.5 ps
      +80.8 ps  hit_valid rising_edge (late) cell_rise from clk

On release 1.2's slow view, by hand, the same case failed at 71.6 ps.

A figures file without its ``input_transition`` line stops the comparison.

Not checked
-----------

- Transitions and loads other than these two points.
- Transition tables and pin capacitances.
