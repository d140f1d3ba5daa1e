Core ready after the APB reset
==============================

The mend of the core reset crossing (eco/coef_reset) let the APB front end
take transfers while the core was in reset. The fault is in the region's
RTL of releases 1.3, 2.1 and 3.0 as they were handed off with that mend,
and the patch eco/core_ready, applied after eco/coef_reset, removes it.
Releases 1.0 to 1.2 do not have it.

The fault
---------

``u_core_ready_sync`` was set to 1 by the synchronized APB reset, which
also releases the front end at the second ``pclk`` edge (E2) after
``presetn`` rises. The synchronizer loaded ``core_rst_n`` at E3 and showed
it at E4, so from E2 to E4 the front end saw a ready core whatever the
core's reset state, and took and forwarded transfers on it. With both
resets low, ``presetn`` released 9.3 ns before E1, ``rst_n`` 1.8 ns
before E3 and a LATENCY write of 6 whose first access cycle begins at E3,
the front end took the write, raised its request at E4 and ended it with
``pslverr`` at E5, after the core, out of reset by then, had performed it:
LATENCY read 6. With ``rst_n`` held low, refusals came in the third or
fourth access cycle instead of the first.

The mend
--------

``u_core_ready_sync`` has no reset. It samples the released core reset at
every ``pclk`` edge, also while ``presetn`` holds the front end, so the
front end leaves its reset with the core's state already loaded and never
decides on a reset value. The front end still sees the core reset only
through this synchronizer, which the core reset does not clear, and the
held answer keeps no reset. Every figure of the interface note's sections
APB transfers and Resets stays as it was.

We also weighed clearing the synchronizer with the ``presetn`` pin, which
mends the case above. It was not built, for two reasons found by reading
the design, not by simulation. In test mode the front end leaves its
reset with the pin, so the first access after ``presetn`` would be
refused for two edges, where the bench answers it. And outside test mode
the pin's release reaches the synchronizer and the front end's reset
synchronizer by different paths, so a release close to a ``pclk`` edge
could start the front end one edge before the synchronizer had loaded.
A synchronizer without reset needs ``pclk`` to run while ``presetn`` is
low, which the reset's minimum length already asks for.

The crossing entries of releases 1.3, 2.1 and 3.0 give the new reason for
the synchronizer's row. The reset rows are unchanged, since ``presetn``
no longer reaches the synchronizer.

Test
----

``tests/run_apb_release.sh`` (in ``make check``) resets both domains past
their minimum lengths, releases ``presetn`` 9.3, 2 or 17 ns before E1,
releases ``rst_n`` 0 to 60 ns after it in 0.5 ns steps or holds it low,
and writes LATENCY with the first access cycle at E2, E3 or E4, 1,180
scenarios with the case above first. A write that ends with ``pslverr``
must leave LATENCY at 64 and one that ends OKAY must have written 6, no
write may be served while ``rst_n`` was low at its first access cycle, and
a refusal must come in the first access cycle, or in the second for one
that begins at E2.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - releases 1.3 and 3.0
     - pass: 143 OKAY, 1,037 refused, none failed. The case above ends
       with ``pslverr`` in its first access cycle and LATENCY 64.
   * - release 1.3 without eco/core_ready
     - fail: 521 scenarios, among them 247 written while refused, 61
       served in reset and 460 late refusals. The case above ends with
       ``pslverr`` in its third access cycle and LATENCY 6.

The bench also failed on five faults put into scratch copies of the RTL
and bench (a refusal allowed only in the first cycle, nonzero ``prdata``
with ``pslverr``, a LATENCY write dropped, the core reset ignored, a
LATENCY read off by one), and the script fails on a missing tree and on a
run without a summary. The directed tests of the COEF write and of the
core reset during a transfer pass on both releases as before, and fail on
release 1.3 without the two patches. The test is zero-delay.

Release 1.3: the ECO
--------------------

The ECO runs on release 1.2's final database by the same steps as before.
Synthesis of the patched RTL formed the held answer's selection somewhat
differently, and the patch now removes 49 released cells. Slack is
sign-off's own run (``--only slack``) on each layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after routing
     - after setup and hold stages
     - cause
   * - D
     - eco/core_ready in the patch
     - -0.139 ns
     - -0.139 ns
     - no cell of the ECO on the path, two released nets longer
   * - E
     - D with buffers after weak released drivers
     - -0.139 ns
     - +0.095 ns
     - clock slew and reset pin slew over their limits
   * - F
     - last layout keeps the second layout's spots, ties split
     - +0.051 ns
     - -0.023 ns
     - the stage sized 11 cells that sign-off did not find missing
   * - G
     - F, the stage sizes only where sign-off misses
     - +0.051 ns
     - +0.052 / +0.077 ns
     - under the ECO's goal of 0.1 ns
   * - H
     - G, repair under the goal: ECO cells sized for their load, buffers
       after weak released drivers
     - +0.051 ns
     - +0.060 ns
     - the new buffers' routes lengthened two nets of a sample input path
   * - I
     - H with a timed sizing repair of the ECO's cells
     - +0.051 ns
     - +0.060 ns
     - the repair found no move worth its area
   * - J
     - H on the paths that the stage's own timer finds missing
     - +0.051 ns
     - +0.090 / +0.077 ns
     - 10 ps under the goal

In run D the last of the three layouts placed its new cells again with
the global placer, which moved them up to 1.9 mm from the spots of the
second layout: a nand2 that loads ``rebuffer10287`` of the APB read-back
340 um from it (34 to 131 fF), three registers 0.7 mm from the clock leaf
planned beside them, and the tie that holds the reset pins of the held
answer's flops. The read-back path ``u_apb.hold_addr[14]`` to
``u_regs.rdata[9]`` missed by 0.139 ns. Run E buffered three weak released
drivers on it and passed setup, but sign-off failed the clock slew at
five clock pins (241 ps at typical against 150 ps) and the slew at the
held answer's reset pins (2.86 ns against 2.51 ns).

The last layout now keeps the second layout's spots, which are legal, and
leaves global placement to the first two (``ECO_KEEP_SPOTS``, off for
release 1.1's ECO, whose layouts come out unchanged). The setup stage gives
each pin of a tie of the patch its own tie. Its timer reads sign-off's
parasitics 0.17 ns more pessimistically than sign-off on these paths, so
the stage acts only where sign-off's own run is under the goal, and then
on the paths that its timer finds missing. There an ECO cell that drives
over 30 fF for each unit of drive takes the smallest size with 30 fF a
unit, and a released driver with over 50 fF a unit gets a buffer. In run
J that sized one repair buffer (``rebuffer17484``, buf_1 at 39 fF to
buf_2), and sign-off gives +0.090 ns, limited by the read-back path whose
``rebuffer10643`` (buf_1) drives 75 fF. Run G passed every sign-off item
but the goal (the levels and record items aside, which need the tile's run
and the record). The goal stays open in ``signoff/pending``.

Releases 2.1 and 3.0
--------------------

Both regions were laid out again by their own flows, with their tiles as
released.

- Release 2.1: the first layout missed recovery at the slow corner by
  65 ps on 9 endpoints. Repair at global route had put 0.8 ns of delay
  cells (``hold15086``, ``hold15087``, ``hold15424``) at the root of the
  core reset tree, which every recovery path passes, although the removal
  paths had kept 0.28 ns and more without them. The clock tree stage now
  leaves the hold paths from the reset synchronizer to the hold stage
  after routing, as it already did for the paths out of the tiles, and the
  stage's scripts are inputs of its stamp. Recovery then reads +1.23 ns.
- Release 3.0: the setup stage stopped on the two ``scan_out`` ports
  among its paths under the margin, which have no cell, and now passes
  over them. It then sized 35 cells and added 8.

Edge windows
------------

``make edge-windows`` on the hand-offs of this round (ns, the interface
note quotes the table in section Edges across the clocks):

::

                                          1.3 slow    1.3 fast    2.1 slow    2.1 fast    3.0 slow    3.0 fast
    APB request, pclk edge to clk edge        1.19        0.64        0.87        0.38       -2.09       -0.66
    rst_n rising to clk edge                  1.92        0.95        1.43        0.64        1.88        0.89
    rst_n falling to pclk edge               -3.45       -1.51       -3.18       -1.23       -1.86       -0.71
    presetn rising to pclk edge              -0.26       -0.09       -0.23       -0.01        0.19        0.14

Release 3.0's request now runs 2.5 ns from ``u_apb.request`` to
``u_request_sync.stage1`` over two inv_2 repeaters (0.95 and 1.39 ns), so
the ``pclk`` edge that raises it must lead the ``clk`` edge by 2.09 ns at
the slow corner, where the last layout allowed it to trail by 0.38 ns.
The crossing is bounded only by its ``set_max_delay`` of one ``clk``
period (6.666 ns), which the path meets.

Sign-off
--------

``make signoff`` on a clean checkout of ``57ac6ae`` gave SIGNOFF PASS for
nine configurations and SIGNOFF OPEN for ``rtu_region_lock_phase``, whose
only open item is the ECO's setup goal (run J above), and RECORD PASS 10.
Every project check passed. The final DEFs of the three regions are byte
for byte those of the development runs above, so the edge windows and the
stricter antenna check (``make antenna-strict``: 0 markers on the hand-off
GDS of all six releases) hold for the hand-offs of that run.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 before
     - 1.3 now
     - 2.1 before
     - 2.1 now
     - 3.0 before
     - 3.0 now
   * - setup, slow
     - +0.149 ns
     - +0.090 ns
     - +0.181 ns
     - +0.155 ns
     - +0.155 ns
     - +0.240 ns
   * - hold, fast
     - +0.063 ns
     - +0.077 ns
     - +0.065 ns
     - +0.070 ns
     - +0.058 ns
     - +0.061 ns
   * - power, bench workload
     - 279.7 mW
     - 279.9 mW
     - 298.8 mW
     - 297.8 mW
     - 245.4 mW
     - 246.2 mW
   * - flat check, setup slow / hold fast
     - +0.188 / +0.063 ns
     - +0.089 / +0.077 ns
     - +0.182 / +0.026 ns
     - +0.154 / +0.046 ns
     - +0.155 / +0.058 ns
     - +0.238 / +0.031 ns
   * - flat latency and skew, slow
     - 2.47 to 3.05, 0.582 ns
     - 2.47 to 2.87, 0.404 ns
     - 1.84 to 2.11, 0.271 ns
     - 2.24 to 2.56, 0.321 ns
     - 2.01 to 2.30, 0.296 ns
     - 2.54 to 2.75, 0.216 ns
   * - views, slow / typical / fast
     - 13.3 / 7.9 / 5.1 ps
     - 13.8 / 8.0 / 5.0 ps
     - 10.2 / 5.8 / 5.6 ps
     - 10.3 / 6.6 / 3.8 ps
     - 12.3 / 6.9 / 3.9 ps
     - 13.7 / 12.2 / 12.7 ps
   * - two copies, slow setup / hold, fast setup / hold
     - +2.52 / +1.56, +4.98 / +0.53 ns
     - +2.52 / +1.56, +4.98 / +0.53 ns
     - +1.71 / +1.32, +4.45 / +0.45 ns
     - +2.45 / +1.10, +4.70 / +0.39 ns
     - +2.24 / +1.63, +4.89 / +0.59 ns
     - +2.07 / +1.83, +4.83 / +0.69 ns
   * - idle power (both clocks, no lock)
     - 137.8 mW
     - 137.8 mW
     -
     -
     - 102.0 mW
     - 102.3 mW

Release 1.3's ECO adds 237 cells and removes 49 (goals 250 and 150), and
its clock slew at typical is 121 ps.

Not run
-------

- Gate-level simulation with delays of either reset near a clock edge.
- The kit's whole DRC deck on the new hand-off GDS of releases 1.3, 2.1
  and 3.0.
