Tower mask ECO (release 1.1)
============================

The tower mask of release 1.1 is made as an ECO on release 1.0's final
database (``7_eco``, after its hold ECO). The figures below are from the
build of ``make tower-mask`` in the release run (see Sign-off below) and,
where marked, from the runs on the way.

Estimate and patch
------------------

The plan estimated about 900 to 1,000 added cells: 128 + 32 flops, 320 AND
gates, about 250 cells of selection, decode and read-back, and 150 to 200
repeaters. Before the first sign-off run we wrote down the patch as the
script counted it, 1,307 cells, and about 600 repair buffers, and set the
goal ``cells_added`` at 2,000.

==============================  ========  ===========================================
part                            cells     note
==============================  ========  ===========================================
new registers                   160       128 mask and 32 lane flops, as planned
gates copied from the patched   1,029     320 sample clears (``nor2b``), 128 enable
netlist                                   muxes of two cells each, 64 four-way muxes of
                                          three cells, decode and the read terms
joins                           32        one OR ahead of each read data flop
taps                            67        buffers where new cells read a released net
                                          from afar, or several read it
clock leaves                    22        copies of a leaf inverter, one size up
scan port drivers               6         new last flops of chains 0 to 5
repair buffers                  194       99 for slew and load, 95 for fanout, on the
                                          strobe, select, read-back and reset nets
hold ECO                        1
==============================  ========  ===========================================

The synthesis maps each enable of the mask registers to an ``a22oi`` and an
inverter, which the plan did not count, so the patch is about 250 cells
above the plan's logic. No released logic that kept its function was copied:
every one of the 415 released nets that the patch reads was proved equal to
its patched twin by the solver.

Frozen figures
--------------

From the sign-off run of the ECO:

=================  ========  ======
figure             goal      run
=================  ========  ======
``cells_added``    2,000     1,511
``cells_removed``  100       45
``cells_moved``    0         0
``cells_resized``  0         0
``nets_rerouted``            see the sign-off report
=================  ========  ======

The 45 removed cells drove only what the patch replaced, and each is listed
with the reason in the ECO's sign-off configuration.

What failed on the way
----------------------

===  ===============================================  ==========================================
run  what was seen                                    cause and fix
===  ===============================================  ==========================================
1    1,679 cells added and 1,125 removed              Every changed register's cone was copied
                                                      whole: the 32 read data flops with the
                                                      register read mux, the 47 APB hold
                                                      registers with their muxes, and input port
                                                      buffers that the copy no longer used. The
                                                      read term is now a kept net joined by one
                                                      gate, a released driver of the same shape
                                                      is rewired instead of copied, and no port
                                                      buffer is swept (1,285 added, 94 removed).
2    854 cells moved over 12 rows in legalization,    Start spots taken as the mean of connected
     setup -8.5 ns before repair, 979 repair          cells put hundreds of cells on a few spots.
     buffers, 12,764 tracks of overflow               The global placer now places the new cells
                                                      incrementally with released cells locked,
                                                      and the patch is made again from that
                                                      first layout.
3    new flops placed in the channels between         The patch was not repeatable (set order in
     tiles, clock insertion 3.1 ns, hold -2.3 ns      the script); with a fixed order the placer
                                                      took the mask registers into the channels.
                                                      New cells that start in the north band are
                                                      fenced in it while they are placed.
4    setup -1.5 ns on released reset paths,           Repair rebuffered released nets. Untouched
     -2.2 ns on the read-back                         released nets are now held; joins, taps and
                                                      clock leaves return to their spots after
                                                      global placement; the read-back select is
                                                      built from the APB hold register itself,
                                                      not from a released decode of it.
5    equivalence NOT-EQUIVALENT on ``hit_data``       A new chain end took over a buffer that
     (33 points), 17 undriven pins in structure       also drove the subtractors of three lanes,
                                                      and the sweep removed drivers of released
                                                      nets that only new cells read. The proofs
                                                      also held ``test_mode`` at 0, where the
                                                      equivalence check leaves it free.
6    three chains broken in the scan shift, then      Where the taken-over way to a scan port
     chains of 2,544 to 2,554 flops                   carried the flop inverted, an inverter now
                                                      drives it, and the chains are cut exactly
                                                      equal (spread 1 in the region, 5 overall).
===  ===============================================  ==========================================

Timing
------

From the release run, the sign-off command's figures and the project's
flat check of the region and its four tiles on the sign-off extraction:

=============================  ====================  ====================
figure                         release 1.0           release 1.1
=============================  ====================  ====================
setup, slow (sign-off)         +0.212 ns             +0.021 ns
hold, fast (sign-off)          +0.033 ns             +0.033 ns
setup, slow (flat)             +0.212 ns             +0.0015 ns
hold, fast (flat)              +0.032 ns             +0.033 ns
insertion, slow (flat)         2.43 to 2.71 ns       2.46 to 2.87 ns
skew, slow (flat)              0.280 ns              0.402 ns
clock slew at typical          93 ps                 106 ps
views against flat, worst      7.9 ps                7.5 ps
two copies, slow setup, hold   +2.52, +1.57 ns       +2.52, +1.56 ns
two copies, fast setup, hold   +4.98, +0.53 ns       +4.98, +0.53 ns
=============================  ====================  ====================

The paths that decide release 1.1's setup are the read-back of TMASK: the
select from the APB hold register runs about 4 mm to the muxes in the
north band, and the read data 4 mm back to the join at the read data flop.
The setup stage on sign-off's parasitics found the misses of the routed
layout (16 endpoints in its own timer) but its repair took back every move
and changed no net. Its fill and routing pass moved sign-off's setup figure
from +0.067 ns on the routed layout to +0.021 ns, and the flat check reads
+0.0015 ns. The margin is thin, and the repair of the read-back paths is
the first thing to look at in a further ECO.

The new flops' clock leaves are copies of nearby leaf inverters one size
up, so their insertion stays within the tree's spread; skew over all
flops and memories grows from 0.280 ns to 0.402 ns at slow, against 0.7
ns. One held gate (the read term of a read data flop in the south band)
moved 1,115 um in legalization for want of a free site; the path through it
meets timing.

Hand-off views
--------------

``make tower-mask-handoff`` wrote release 1.1's views to
``build/handoff_tower_mask`` from the ECO's final database, beside release
1.0's in ``build/handoff``: the GDS (90 MB), the LEF, Liberty at slow,
typical and fast, both levels' netlists, SPEF at slow and fast, the
constraints of each mode and corner, and a MANIFEST. The MANIFEST names
``e8211bb-dirty``, because the record runs had already written
``runs/signoff.csv`` in that checkout. The abstract is that
of release 1.0 in every pin; in the release run::

  $ diff build/handoff/rtu_region.lef build/handoff_tower_mask/rtu_region.lef
  $ python3 flow/common/lef_pins.py build/handoff/rtu_region.lef build/handoff_tower_mask/rtu_region.lef
  lef_pins: 768 pins in build/handoff/rtu_region.lef, 768 in build/handoff_tower_mask/rtu_region.lef, 0 differ

The first command printed nothing: the two abstracts are equal byte for
byte, obstructions included. The views of release 1.1 passed the views
check (worst 7.5 ps of 1,522 port figures at slow, 5.1 ps at typical,
5.3 ps at fast) and the check of two abutted copies.

Not run
-------

- A gate simulation of the ECO netlist with delays.
- The kit's whole DRC deck on the ECO's GDS (release 1.0's run stands for
  the unchanged tile and memories).
