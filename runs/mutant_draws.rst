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
