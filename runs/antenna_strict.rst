Antennas with a stricter copy of the kit's deck
===============================================

The sign-off command checks antennas on each level by itself, and the kit's
antenna deck, which reads the whole layout, takes a net as protected when
any diffusion joins it, even a driver that only a higher metal reaches.
While the lower metal is etched such a gate has no diffusion on its net, so
a long lower-metal wire into a gate can pass both. The region's nets into
the tiles are of that kind: the tile's abstract carries no antenna values,
and the region places diodes beside the tile inputs that it drives from
afar (run record Region hold and antennas after routing). This record runs
a stricter copy of the kit's deck on the hand-off GDS of every release.

Method
------

``make antenna-strict-run`` writes the copy from the kit's deck at run time
(``flow/common/antenna_strict.py``) and runs it in KLayout's batch mode on
``STRICT_GDS``. The copy changes three places of the deck and fails on any
other text there:

- each metal's and via's ratio is evaluated beside the diffusion joined up
  to that layer;
- a layer's area counts only while no diffusion of more than 0.16 um2 is
  joined up to it;
- the whole net's diffusion no longer protects the net, so each counted
  ratio is held to the unprotected limits (200 for metal, 20 for vias).

Any marker fails the run; ``flow/common/drc_summary.py`` counts the report
and fails on a report that is missing or cut short. ``make antenna-strict``
runs the copy on the hand-off GDS of releases 1.0, 1.1, 1.2, 1.3, 2.1 and
3.0, three at a time, reruns a release only when its GDS, the kit's deck or
the two scripts change, and ends with ``ANTENNA STRICT PASS 6 releases`` or
a FAIL line for each release without a clean run (seen with a release
folder that holds no GDS). It is not part of CI: a run takes about 25
minutes.

Case
----

``make antenna-strict-case`` (a CI step, 19 s) writes a small layout of two
``sg13g2_inv_1`` (``flow/common/antenna_case.py``). The driver's output
climbs to Metal3 at once, runs 20 um there and comes down onto a Metal2
plate 1 um wide that ends on the load's input (gate area 0.24 um2). With a
plate of 60 um (about 80 um2 of Metal2):

- the kit's deck finds no marker, since the driver's diffusion joins the
  net through Metal3;
- the copy finds 12 markers in 6 rules (``Ant.b_Metal2`` to
  ``Ant.b_TopMetal2``, two each), the Metal2 ratio counted with no
  diffusion joined.

With a plate of 5 um the copy finds no marker. The step fails if the kit's
deck ever finds the long plate (the case would then no longer show the
gap), if the copy passes it, or if the copy marks the short plate.

Runs
----

Each run read the release's hand-off GDS flat, the tiles and the kit's
memories included (81.3 million polygons in release 3.0), on four threads
beside other runs, on the GDS of the development tree's hand-offs. Their
final DEFs are byte for byte those that CI built from a clean checkout of
``8357ca6`` (the final DEF of each region, and of each ECO's last layout),
and the hand-off GDS is the final GDS of each release.

.. list-table::
   :header-rows: 1

   * - release
     - hand-off
     - GDS SHA-256
     - run
     - markers
   * - 1.0
     - ``build/handoff``
     - ``8f293f17…``
     - 24.5 min
     - 0
   * - 1.1
     - ``build/handoff_tower_mask``
     - ``23a66a25…``
     - 24.7 min
     - 0
   * - 1.2
     - ``build/handoff_timing_eco``
     - ``10a29c8c…``
     - 23.1 min
     - 0
   * - 1.3
     - ``build/handoff_lock_phase``
     - ``b0f31bd1…``
     - 22.6 min
     - 0
   * - 2.1
     - ``build/handoff_160``
     - ``a189c2c5…``
     - 23.2 min
     - 0
   * - 3.0
     - ``build/handoff_lp``
     - ``b84d1ce0…``
     - 25.7 min
     - 0

Excerpt of ``make antenna-strict`` after the six runs::

  == handoff_lp
  1 reports read
  drc: 0 markers in 0 rules
  ANTENNA STRICT PASS 6 releases

No net of any release breaks the stricter rules, so no allowance above 200
was needed.

The kit's deck as shipped, run the same way on release 3.0's hand-off GDS
(``klayout -b -r`` on the kit's ``antenna.drc`` with ``-rd threads=4``,
outside make), also found no marker, in 47 minutes beside CI. Beyond the
copy it can mark only nets with a diffusion joined whose ratios reach the
protected limits (20,000 for metal, 500 for vias).

Hand-offs with the COEF and reset mends
---------------------------------------

The hand-offs were written again with the mends, and each GDS was run
again, one thread each beside ``make signoff`` (release 2.1's on four
threads after its hold stage). Releases 1.0 to 1.2 keep their layouts, and
their GDS differ from the ones above only in the dates that the merge
writes. Every run found no marker.

.. list-table::
   :header-rows: 1

   * - release
     - GDS SHA-256
     - run
     - markers
   * - 1.0
     - ``16f46840…``
     - 24 min
     - 0
   * - 1.1
     - ``1ea2e0a0…``
     - 25 min
     - 0
   * - 1.2
     - ``88a15815…``
     - 26 min
     - 0
   * - 1.3
     - ``e92a3a31…``
     - 29 min
     - 0
   * - 2.1
     - ``81c5e883…``
     - 28 min
     - 0
   * - 3.0
     - ``02ee3417…``
     - 30 min
     - 0

Not run: the kit's deck as shipped on the GDS of releases 1.0 to 2.1, and
release 2.0's GDS, which was not kept.
