Further mutant draws
====================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. Besides the default draw we ran seeds 7, 11 and 13 at both
levels (``signoff run CONFIG --only design,bench,coverage,mutants --seed
N``), once on the bench of release 1.1 and once with the cases added for
these draws. The RTL did not change between the runs, so the draws are
the same. Counts are caught of drawn, over all modules and in control
logic.

=============  =======  ==================  ==================
level          seed     before              after
=============  =======  ==================  ==================
region         default  30/30, 20/20        30/30, 20/20
region         7        27/30, 19/20        30/30, 19/20
region         11       26/30, 19/20        28/30, 19/20
region         13       26/30, 19/20        27/30, 19/20
tile           default  27/30, 20/20        27/30, 20/20
tile           7        27/30, 18/20        27/30, 19/20
tile           11       29/30, 18/20        29/30, 18/20
tile           13       28/30, 17/20        28/30, 17/20
tower mask     default  not run             30/30, 20/20
=============  =======  ==================  ==================

Survivors over the eight draws fell from 30 to 23 (region 14 to 8, tile 16
to 15). The new cases caught:

- ``ro_first`` without its reset (region, seed 7), by the output check at
  every core reset and by a reset in the cycle of a readout's beat 0,
- an unaligned address accepted (region, seed 7), by the apb runs,
- bit 1 of a row comparison in tile 1 (region, seed 7) and a row of the
  7-row span inverted (region, seed 11), by the in-column margin crossings
  of the random run,
- ``stat_nbr_err`` without its reset (tile, seed 7), by ``nbr_e_first``
  held high until the core leaves its reset,
- a tile's ``sum_valid`` stuck at 1 (region, seed 11) and the hit output
  register without its reset (region, seed 13), by the rule that
  ``hit_data`` is zero whenever ``hit_valid`` is low.

The remaining survivors are listed in the testbench notes with their
reasons. All but one are argued unobservable at the pins by hand, not by a
tool proof. One is not analysed: ring memory 0 clocked on the falling
edge (region, seed 13). Two tie-break survivors (tile, seeds 11 and 13)
could be killed by a crossing with three equal rows in one span of a
tile's first column, which is not written.

The draws were run before a last change to the checker, which now judges
outputs from the second ``clk`` edge of the first reset. The two mutants
that had been caught at the first edge (``ro_first`` and ``hit_data``
without their reset) were run again on the final bench and are caught by
the resets run. The tower mask draw also predates that change; the release
run's sign-off repeats the default draw on every configuration.

Ties within a column
--------------------

Three survivors were still open: two tie-break mutants of the tile's row
comparators (tile, seeds 11 and 13) and ring memory 0 clocked on the falling
edge (region, seed 13). We ran those draws again, traced each tie-break
mutant to its comparator in the check's mutated netlist, and added the ties
within a column to the random run (testbench notes, "Directed
crossings"). A comparator of the
7-row maximum takes ten rows, the three before the beat (positions 0 to 2),
the four of the beat (3 to 6) and the three after it (7 to 9).

- Tile seed 11. Bit 7 of ``{1'b0, a} + {1'b0, ~b}`` is inverted in the
  comparator of positions 2 and 8 of column 0. Its carry input is
  ``tie_prev_next``, which is high only at the phi wrap, and there the
  inverted bit changes the result where both sums are equal and where the
  first is exactly 128 below the second. Equal sums only move the win
  between two rows of the same sum. The row 128 below, however, then
  outranks the maximum, so the column passes on a smaller maximum or none.
  The earlier note had this mutant matter on equal sums alone.
- Tile seed 13. ``tie_prev_next`` is stuck at 1 in the comparator of
  positions 2 and 7 of column 0. In beats 1 and 2 the row before the beat
  then wins a tie against the row after it, and with an equal row of the
  beat between them the three rank in a circle. No row wins the span, and
  the column passes on zero.

Both are caught by the random run. The draws named above and both default
draws were run with ``--only lock,design,bench,coverage,mutants``, and the
other three draws after them, to see that no earlier catch was lost (the tie
crossings take numbers from the bench's generator, so the random margins
after them differ). Every bench run passed, and line and branch coverage
stayed at 100 % on both levels (276 lines and 88 branches in the tile, 576
and 216 in the region).

=============  =======  ==================  ==================  ========
level          seed     before              after               run time
=============  =======  ==================  ==================  ========
region         default  30/30, 20/20        30/30, 20/20        345 s
region         7        30/30, 19/20        30/30, 19/20        336 s
region         11       28/30, 19/20        28/30, 19/20        338 s
region         13       27/30, 19/20        26/30, 19/20        378 s
tile           default  27/30, 20/20        27/30, 20/20        247 s
tile           7        27/30, 19/20        27/30, 19/20        248 s
tile           11       29/30, 18/20        30/30, 18/20        253 s
tile           13       28/30, 17/20        29/30, 17/20        265 s
=============  =======  ==================  ==================  ========

The before counts of region seed 13 and tile seeds 11 and 13 are our own
reruns on the earlier bench (388, 245 and 294 s), which matched the section
above. The others are taken from that section. With the same RTL, the
second draw of region seed 13 held one mutant other than the first. The
load enable of ``mask_high`` in the pedestal write path inverted took the
place of a ``mask0`` bit stuck at 0 in the threshold select, which had been
caught, and the other 49 mutants kept their verdicts. So the draws are not
always the same from run to run. The ``mask_high`` mutant cannot change the
pins, as the testbench notes explain.

Before that, a copy of ``rtu_window_cmp.sv`` in the build folder, with a
mutant chosen by a plusarg, ran the random run on its own:

=============================================  ================  ============
mutant in a comparator of the 7-row maximum    where             random run
=============================================  ================  ============
tie input stuck at 1, positions 2 and 7        column 0, tiles   fails
tie input stuck at 1, positions 1 and 7        column 0, tiles   fails
tie input stuck at 1, positions 2 and 8        column 0, tiles   fails
tie input stuck at 0, positions 2 and 7        column 0, tiles   fails
tie input stuck at 0, positions 1 and 7        column 0, tiles   passes
tie input stuck at 0, positions 2 and 8        column 0, tiles   passes
bit 7 inverted, positions 2 and 8              column 0, tiles   fails
bit 7 inverted, positions 1 and 7, 2 and 7     column 0, tiles   fails
bit 3 inverted, positions 2 and 8              column 0, tiles   passes
tie stuck at 1 (2, 7), bit 7 inverted (2, 8)   one column of     fails, 16
                                               one tile          of 16
=============================================  ================  ============

"Column 0, tiles" means the first column of all four tiles at once, as in
the tile's draws. The last row puts each of the two survivors into one of
the eight columns alone, as the region's draws would. The unmutated copy
passes.

The two stuck-at-0 mutants that pass cannot differ at the pins. For
positions 1 and 7, or 2 and 8, no row of a span that holds both ranks
between them when the tie input is high, so with it low the rows keep one
order and one winner with the same sum. Some things stay untested:

- a carry of another bit of the same adder, which needs a row 2^k below the
  maximum instead of 128 (bit 3 above),
- ties between the rows of the beat and the rows before or after it, beyond
  what the five profiles happen to reach,
- the same profiles at 12 rows, where the bench was not run.

Ring memory 0 on the falling edge stays a survivor, with no new case. All
its inputs come from rising-edge registers or are tied, and its output is
read only by its read flop at a rising edge after a read, so in the bench's
zero-delay simulation it makes the same accesses half a cycle early and
nothing at the pins changes. Only a timing simulation or timing analysis
would see it. The reasoning is in the testbench notes, and it is by hand,
not by a tool.

After the bench change the tower mask bench patch was merged again onto the
new files, by a three-way merge of release 1.1's edits without conflicts.
Only its hunk offsets changed. With ``make tower-mask-source`` the patched
bench passes ``--only lock,design,bench,coverage`` on release 1.1 (12 runs,
590 of 590 lines and 222 of 222 branches, 152 s). The model patch still
applies, with its hunk in ``tests/test_model.py`` 16 lines further down.

Releases 1.3 and 2.1
--------------------

The configurations of release 1.3 draw their mutants from the patched
RTL, and their benches run the patched bench. The default draws, from the
sign-off command's runs of ``rtu_tile_lock_phase`` and
``rtu_region_lock_phase`` before the release run:

==========================  ==================  ===============  ========================================
configuration               all                 control          not caught
==========================  ==================  ===============  ========================================
``rtu_tile_lock_phase``     27 of 30 (1 proved  20 of 20         ``valid_line`` of the window comparator
                            equivalent)                          and the sample history of lanes 2 and 3
                                                                 without their reset
``rtu_region_lock_phase``   29 of 30 (4         20 of 20 (3      the first stage of the core reset
                            equivalent, 1 set   equivalent)      synchronizer without its reset
                            aside)
==========================  ==================  ===============  ========================================

The three tile survivors are the same as release 1.0's default draw, and
the testbench notes give their reason: a core reset clears ``run``, and a
CTRL write after it reaches the core only after the history has shifted in
zeros, so no lock can read the values that the missing reset leaves.

The region's survivor was not drawn in the earlier releases. The mutant
lets the core out of its reset one ``clk`` edge early. In releases 1.0 to
1.2 the frame flag of an unlocked copy would count that edge, and the
resets run holds ``nbr_e_first`` high until the core leaves its reset, so
we expect that case to have seen it there (not run). From release 1.3 an
unlocked copy's frame check does not run, so that case sees nothing. The early edge is then
visible only where the interface leaves room: a core APB access may end
with ``pslverr`` for up to 2 ``clk`` and 4 ``pclk`` cycles after the
release, ``run`` is clear after a core reset so ``smp_*`` cannot lock, and
an ``l1a`` without the lock is ignored. We found no case that the interface
defines and the mutant changes, so no test was added. The reasoning is by
hand, not by a tool.

The grade's configurations draw from the same sources and bench with
``+period_ns=6.25``. In the release run ``rtu_region_160`` caught 29 of 30
and 20 of 20 with the same survivor, and ``rtu_tile_160`` 27 of 30 and 20
of 20.
