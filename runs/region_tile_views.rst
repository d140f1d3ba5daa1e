Tile views at the sign-off extraction
=====================================

The region's flow and its sign-off timed the tiles by the tile's views,
which the flow writes from the routed tile with the platform's nominal RC.
The first hand-off views of the region, compared with the flat design on
sign-off's parasitics, missed by up to 223 ps at the slow corner on the
neighbor bus, which runs through the tiles' pass-through columns::

  1522 port figures compared with the flat design's paths (976 setup, 546 clock to output), worst 223.3 ps, 265 over the limit
     -223.3 ps  nbr_w_data[92] rising_edge cell_rise from clk

The tile's own insertion delay at the slow corner is 1.025 ns in the flow's
view and 1.117 ns with sign-off's maximum RC. The region's sign-off
therefore saw the paths through the tiles up to 0.22 ns faster than they
are. The flat check, which reads netlists and sign-off parasitics, was not
affected and passed with +0.212 ns.

Views with the sign-off extraction
----------------------------------

The views are now also written from the tile's final database with each
corner's sign-off SPEF (``make signoff-views``, in
``build/rtu_tile/signoff_views``). We first let the region's flow read these
too. The region's synthesis then changed, and the region was built three
times, each on the region's sign-off command (``--only slack``) before the
hold ECO:

=========================  ===============  =====================================================
run                        setup, slow      cause
=========================  ===============  =====================================================
tile views with sign-off   -0.127 ns,       the tree builder padded branches with
RC                         16 endpoints     ``sg13g2_inv_2`` on the trunk, and one drove 1.5 mm
                                            of wire at 0.78 ns of slew, so two ring memories
                                            were clocked 0.26 ns after their read flops
without ``sg13g2_inv_2``   -0.354 ns,       a ``nor2b_1`` drove 95 fF at 1.27 ns of slew on a
in the tree                1 endpoint       ``pclk`` to ``clk`` crossing. The flow's nominal RC
                                            gave +0.238 ns, sign-off's maximum RC -0.355 ns
with a 0.6 ns slew limit   -0.254 ns,       a 40-buffer chain on the core reset's fanout, and a
in the flow                25 endpoints     delay cell that hold repair put on
                                            ``nbr_w_data[77]`` (-0.188 ns at the output)
=========================  ===============  =====================================================

Each fix cured its cause and the next layout failed elsewhere, on paths
that the nominal RC of the flow's repair judged met by 0.24 ns or more.
We stopped there and went back to the settings with which the region had
closed.

Decision
--------

- The region's flow reads the tile's flow views, as before. It gives the
  same layout as the one signed off earlier (setup +0.212 ns, hold -0.023 ns
  before the ECO and +0.032 ns after it, 22 delay cells).
- The region's sign-off and its hand-off views read the tile's sign-off
  views, so both time the tiles as their layout is.
- The flat check times the whole macro on netlists and sign-off parasitics
  and does not depend on either set of views.

Left open: the region is implemented against tile views that are up to
0.22 ns optimistic through the tiles. The sign-off margin covers it on this
layout, but a change to the region's logic near the neighbor bus would be
repaired against the optimistic views. Repair against sign-off's maximum
RC, which would close the gap between the flow's +0.24 ns and sign-off's
result on slew-heavy paths, was not tried.
