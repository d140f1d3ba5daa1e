DRC with the kit's extra rules
==============================

The region's sign-off runs the kit's DRC without its extra rules, as a
release of over 10,000 cells does, while the tile's sign-off keeps them. We
ran the region's final GDS once with the extra rules, in two ways, in the
background while other work went on.

Runs
----

The GDS was the region's ``7_eco.gds``, which ``strmcmp`` found equal, shape
for shape, to the hand-off GDS of the release run (``286dc3d``).

- The kit's whole deck with ``run_drc.py --mp=4``, the command of ``make
  drc-extra``: the main tables and the extra rules (``sg13g2_maximal``).
  The run took 2 h 41 min (9,690 s), nearly all of it in the extra rules,
  which run on one core.
- The sign-off command's own DRC with ``extra_rules = true`` (``--only
  drc``) on a configuration written from ``signoff/rtu_region.toml`` by
  changing that one line (not committed; ``sed`` on the committed file).
  It passed in 3,378 s::

    PASS  drc          3 of 3 items passed, 3378 s
            note: black boxes, not checked inside: rtu_tile (passed in build/signoff/rtu_tile/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

  The sign-off command checks the tile inside its own run, with the extra
  rules, and takes the kit's memory as given. The kit's deck below reads
  the whole layout flat, memories and tiles included.

Kit's deck
----------

The merged report (``flow/common/drc_summary.py``)::

     12288  metal1_pin_Offgrid
        30  M5Fil.h
        27  M2Fil.h
        27  M3Fil.h
        11  M4Fil.h
         5  M1Fil.h
         1  AFil.g
         1  M1.j
         1  M2.j
         1  M3.j
         1  M4.j
         1  M5.j
         1  TM2.c
  drc: 12395 markers in 13 rules

The extra rules added no marker of their own: every rule above comes from a
main table (``offgrid`` and ``density``), which the first runs of the deck
already gave.

- ``metal1_pin_Offgrid``: 1,024 markers in each of the 12 memories. The
  kit's own ``RM_IHPSG13_1P_256x64_c2_bm_bist`` layout draws Metal1 pin
  shapes off the 5 nm grid (1,334 off-grid coordinates in the cell alone,
  read with KLayout), and the flow merges it unchanged. We do not change
  the kit's memory.
- Density: the minimum densities of Metal1 to Metal5 in windows
  (``M1Fil.h`` to ``M5Fil.h``, 100 windows), the global densities of Metal1
  to Metal5, Activ and TopMetal2 (``M1.j`` to ``M5.j``, ``AFil.g``,
  ``TM2.c``). The macro holds no fill, so these are left to the chip's fill
  step on the flattened layout. The integration notes say so.

Both stand in ``signoff/pending`` (``drc_extra_offgrid``,
``drc_extra_density``).

Not run: the kit's antenna deck (``--antenna``), since the sign-off
command's antenna check covers antennas.

Release 1.2
-----------

``make drc-extra-run`` ran the same deck, with the same options, on release
1.2's hand-off GDS from the release run of ``62b6e9a`` (SHA-256
``affc3f87…``, as its ``MANIFEST`` gives). It took 2 h 32 min (9,095 s) and
found the same 13 rules::

     12288  metal1_pin_Offgrid
        30  M5Fil.h
        27  M2Fil.h
        27  M3Fil.h
        10  M4Fil.h
         4  M1Fil.h
         1  AFil.g
         1  M1.j
         1  M2.j
         1  M3.j
         1  M4.j
         1  M5.j
         1  TM2.c
  drc: 12393 markers in 13 rules

Two windows of minimum density fewer than release 1.0 fail (one of
``M4Fil.h``, one of ``M1Fil.h``), and no other rule appears. The tower
mask GDS of release 1.1 was not run with this deck.

Release 2.0
-----------

``make drc-extra-run`` ran the same deck on the 160 MHz grade's hand-off GDS
(``build/handoff_160``, SHA-256 ``a5228be6…``, written from the layout R6
of the grade's run record, whose DEF equals that of the release run of
``d714a58``). It took 2 h 44 min (9,826 s) beside other runs and found the
same 13 rules::

     12288  metal1_pin_Offgrid
        30  M5Fil.h
        27  M2Fil.h
        27  M3Fil.h
        12  M4Fil.h
         5  M1Fil.h
         1  AFil.g
         1  M1.j
         1  M2.j
         1  M3.j
         1  M4.j
         1  M5.j
         1  TM2.c
  drc: 12396 markers in 13 rules

Three density windows more than release 1.2 fail (two of ``M4Fil.h``, one
of ``M1Fil.h``), and no other rule appears, so the two pending rows of the
memory pins and of fill cover the grade too.

Releases 1.3 and 2.1
--------------------

``make drc-extra-run`` ran the same deck on the hand-off GDS of release 1.3
(``build/handoff_lock_phase``, SHA-256 ``b0f31bd1…``) and of release 2.1
(``build/handoff_160``, SHA-256 ``a189c2c5…``), side by side and beside
other runs, in 3 h 27 min (12,419 s) and 3 h 24 min (12,219 s). Both are the
development tree's hand-offs; the final DEF of release 2.1 and that of
release 1.3's ECO equal byte for byte those that CI built from a clean
checkout of ``8357ca6``. Both found the same 13 rules and nothing else.

.. list-table::
   :header-rows: 1

   * - rule
     - release 1.3
     - release 2.1
   * - ``metal1_pin_Offgrid``
     - 12,288
     - 12,288
   * - ``M1Fil.h`` to ``M5Fil.h``
     - 4, 27, 27, 10, 30
     - 5, 27, 27, 11, 30
   * - ``M1.j`` to ``M5.j``, ``AFil.g``, ``TM2.c``
     - 1 each
     - 1 each
   * - markers in all
     - 12,393
     - 12,395

Release 3.0
-----------

``make drc-extra-run`` ran the same deck on release 3.0's hand-off GDS
(``build/handoff_lp``, SHA-256 ``b84d1ce0…``, the development tree's
hand-off, whose final DEF equals byte for byte the one that CI built from a
clean checkout of ``8357ca6``). It took 2 h 2 min (7,323 s) beside other
runs and found the same 13 rules::

     12288  metal1_pin_Offgrid
        30  M5Fil.h
        27  M2Fil.h
        27  M3Fil.h
         5  M4Fil.h
         4  M1Fil.h
         1  AFil.g
         1  M1.j
         1  M2.j
         1  M3.j
         1  M4.j
         1  M5.j
         1  TM2.c
  drc: 12388 markers in 13 rules

Seven density windows fewer than release 1.0 fail (six of ``M4Fil.h``,
one of ``M1Fil.h``), and no other rule appears: the two pending rows of the memory pins and of
fill cover release 3.0 too.
