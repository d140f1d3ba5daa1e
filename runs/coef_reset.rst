COEF taps and the core reset crossing
=====================================

Two function faults were found in the region's RTL of every release, and
both are mended in one patch, eco/coef_reset, which releases 1.3, 2.1 and
3.0 apply after eco/lock_phase. Releases 1.0 to 1.2 keep their databases,
and their erratum in the release notes names both faults.

The faults
----------

- Each tile's filter sums taps 0, 1 and 4 into ``early_sum`` with its copy
  of COEF in one cycle and adds taps 2 and 3 a cycle later with the copy of
  that cycle. A COEF write while running could therefore give a tower one
  Et formed from both values: 155 = 5 x (15 + 1 + 15) with samples 5 and
  0 in turn, where COEF 0x11111 gives 15 and 0xFFFFF gives 225. Release
  3.0's filter reads ``tap2_data`` and ``tap3_data`` a cycle after the
  other taps and has the same fault. SHIFT and WIN are taken in one cycle.
- ``u_core_ready_sync`` was a ``pclk`` synchronizer that the core reset
  cleared at once, and its output went into the next state of the front
  end's ``state``, ``request``, ``pready``, ``pslverr`` and ``prdata``
  with no further stage. The held answer (``u_regs.rdata``, ``u_regs.err``)
  was cleared by the same reset. An ``rst_n`` that falls just before a
  ``pclk`` edge reaches those 37 flops by different paths, so they could
  disagree: OKAY with a partly zeroed ``prdata``, or OKAY for a PED write
  that the core dropped and a second ``pready`` after it. Zero-delay
  simulation cannot show this.

The mends
---------

- The region delays the c2 and c3 fields of COEF by one ``clk`` register
  (``coef_late``, 8 flops) on their way to the tiles' ``cfg_coef``, so
  that the tiles' late stage uses the value that their early stage used.
  The tiles are unchanged.
- ``u_core_ready_sync`` takes the released core reset as data and only
  the APB reset acts on it. It is set by that reset, so that after
  ``presetn`` the front end sees a ready core, as before, until the
  synchronized state arrives two edges later. ``rdata`` and ``err`` have no
  reset: they load only with an answer.

A transfer in flight when ``rst_n`` asserts now ends once. Where the core's
acknowledge had reached the first stage of the front end's synchronizer
before the core's reset did, it ends with the answer at the second or
third ``pclk`` edge after ``rst_n`` falls, and otherwise with ``pslverr``
and zero ``prdata`` at the fourth. The interface states this in section
Resets.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - mended RTL (releases 1.3 and 3.0)
     - release 1.3's RTL without the mend
   * - ``tests/run_coef_write.sh``: 600 crossings, COEF written alternately
       0xFFFFF and 0x11111
     - pass: 62 writes while locked, kept Et 15 in 124 crossings, 225 in
       149, 0 in 337
     - fail: Et 155 in 4 crossings (1 to 7 over seeds 1 to 40)
   * - ``tests/run_core_reset.sh``: ``rst_n`` falling in 0.5 ns steps over
       an answered COEF read and a pending PED write
     - pass: read 300 points (40 ended before, 80 with the answer, 100 with
       ``pslverr``, 80 after), PED write 340 points (42 refused after the
       memory was written)
     - fail: 160 points end with ``pslverr`` where the answer had reached
       the front end, 240 end at the second edge instead of the fourth
   * - crossing check with the mended rows
     - pass on the layouts of releases 1.3, 2.1 and 3.0 (9 of 9 items)
     - fail on release 1.0's layout
   * - sign-off bench of release 1.3 (patched checker)
     - 12 of 12 runs, coverage 100% and 100%, mutants 29 of 30 and 20 of 20
     - not run (the released checker fails the mended RTL, below)

The crossing check with the mended rows, run on release 1.0's layout
(``signoff run`` with release 1.3's crossing entries, ``--only crossings``):

::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset.stage2 (clk) to u_core_ready_sync.stage1 (pclk).
    fail synchroniser/u_core_reset.stage2: u_core_reset.stage2, u_core_ready_sync.stage1: matches no crossing that an earlier entry has not taken

The released checker of the sign-off bench expected ``pslverr`` for every
transfer cut by ``rst_n`` that ends after the first ``pclk`` edge, so the
runs ``resets`` and ``pedreset`` failed on the mended RTL (``transfer to
1090 ends without pslverr``). The bench patch lets such a transfer end with
its answer up to two ``pclk`` cycles after ``rst_n`` falls, does not compare
that answer with the model, which the reset has already cleared, and takes
an OKAY PED write as done. The directed test checks the answers that the
checker leaves out.

Release 1.3: the ECO
--------------------

The ECO runs on release 1.2's final database as before, with the mends in
the patch. The lock phase fix's patch alone was built again first and gave
the released figures (setup +0.184 ns, hold +0.075 ns).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, routed
     - after setup and hold stages
     - cause
   * - A
     - mends in the patch, made twice as before
     - -0.410 ns
     - not run
     - clock leaf 1.2 mm from the drain registers (slew 0.55 ns)
   * - B
     - patch made three times
     - -0.008 ns
     - -0.008 ns
     - release 1.1's setup stage made no change
   * - C
     - B with a setup stage that sizes the ECO's own cells
     - -0.008 ns
     - +0.149 / +0.063 ns
     - 

In run A the first layout had put the four lock phase registers between
their logic and the nine new registers beside the COEF register, and the
patch planned their clock leaf there. The second layout moved the
registers back beside their logic, 1.2 mm from the leaf, and ``smp_valid``
to ``lock_phase_125`` missed by 0.41 ns. Planning the patch once more from
the second layout's places gave 5 leaves for 13 registers and left one
endpoint at -0.008 ns. The third patch first crashed on a chain cut whose
window held only new registers; the window now widens until it holds a
released flop, which leaves every earlier ECO's cuts as they were.

Release 1.1's setup stage did not change the remaining path. Its tightened
bound ignores clock latency, which put this path from an input port 2.8 ns
out of reach, and with the latency kept its repair still found no move
worth the area. Release 1.3's own setup stage instead gives each of the
ECO's cells that drives a missing path the next size of its function (10
cells, among them ``lock_phase_98`` to ``sg13g2_nor3_2`` and
``lock_phase_102`` to ``sg13g2_nand2_2``) and routes their nets again.

The patch adds 143 cells before repair and removes 116 released ones (the
lock phase fix alone: 56 and 24): the 8 COEF flops and the lock phase
fix's 5 with 5 clock leaves and 11 taps, and the selection of the 33 held
answer flops made again. The final layout adds 221 cells: 134 of the
patch, 84 repair buffers and 3 hold cells. The first sign-off run held
that against the bound of 200 set from the patch report, which had left
the repair buffers out, and failed that goal alone. The bound is 250 since,
and the run after it passed.

Releases 2.1 and 3.0
--------------------

Both regions were laid out again by their own flows from the mended RTL,
with their tiles as released.

The 160 MHz grade's hold stage kept 0.03 ns as before, and sign-off read
+0.025 ns, but the project's flat check missed hold at the fast corner by
14.5 ps on 20 sample inputs (``smp_data`` to ``u_sample_in.data``). The
flat check times the ports from the mean arrival of every flop of both
levels (0.864 ns), about 40 ps earlier than the region's alone, while
those flops' clock arrives at 1.017 ns. With the stage's margin at 0.07 ns
it put a delay cell before 189 endpoints, and the flat check reads +0.026
ns.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 before the mends
     - 2.1 now
     - 3.0 before the mends
     - 3.0 now
   * - setup, slow, ``func``
     - +0.239 ns
     - +0.181 ns
     - +0.528 ns
     - +0.155 ns
   * - hold, fast
     - +0.037 ns
     - +0.065 ns
     - +0.060 ns
     - +0.058 ns
   * - power, bench workload
     - 298.9 mW
     - 298.8 mW
     - 246.8 mW
     - 245.4 mW
   * - flat check, setup slow / hold fast
     - +0.238 / +0.037 ns
     - +0.182 / +0.026 ns
     - +0.260 / +0.060 ns
     - +0.155 / +0.058 ns
   * - views, slow / typical / fast
     - 30.4 / 18.6 / 13.6 ps
     - 10.2 / 5.8 / 5.6 ps
     - 12.7 / 6.7 / 5.1 ps
     - 12.3 / 6.9 / 3.9 ps
   * - two copies, slow setup / hold, fast setup / hold
     - +2.47 / +1.12, +4.71 / +0.40 ns
     - +1.71 / +1.32, +4.45 / +0.45 ns
     - +1.88 / +1.95, +4.73 / +0.69 ns
     - +2.24 / +1.63, +4.89 / +0.59 ns
   * - antenna figures that differ from the reference abstract
     - 740 of 768 pins
     - 750
     - 741
     - 736

Release 1.3's region, for comparison: setup +0.184 to +0.149 ns, hold
+0.075 to +0.063 ns, power 279.5 to 279.7 mW, flat skew at slow 0.402 to
0.582 ns (limit 0.7 ns), since the ECO's 5 clock leaves sit at up to 3.05
ns of latency.

Sign-off
--------

``make signoff`` in the development tree at ``85305f7`` rebuilt only what
the mends changed and gave SIGNOFF PASS with ``--record`` for nine of the
ten configurations. The figures of releases 1.0 to 1.2 and of all four
tiles came out equal to the record, so ``runs/signoff.csv`` changed only in
the rows of the three mended regions. ``rtu_region_lock_phase`` failed
one goal (cells added, above), and the project's flat check failed release
2.1 (above). After the goal (``d9e0782``) release 1.3's region gave
SIGNOFF PASS with ``--record`` (31 checks passed), and after the hold stage
(``fdaf6f1``) release 2.1's region gave SIGNOFF PASS (30 passed) with ``--record``, its
project checks passing. ``make release`` was not run on this record.

The stricter antenna deck finds no marker on the hand-off GDS of all six
releases (``make antenna-strict``, 1 thread each). The kit's whole DRC deck
was not run on the new GDS of releases 1.3, 2.1 and 3.0.

Edge windows
------------

The interface counted ``clk`` edges after a ``pclk`` edge at the pins, as
if both trees had the same delay. ``make edge-windows`` times four paths
on sign-off's extraction of each hand-off layout, without derating or
clock uncertainty, each under a plain bound that counts both clocks'
latency, so that the slack less the bound is how far the event may lead
the receiving edge at the pins and still be taken by it (ns):

::

                                          1.3 slow    1.3 fast    2.1 slow    2.1 fast    3.0 slow    3.0 fast
    APB request, pclk edge to clk edge        1.16        0.63        0.42        0.22        0.38        0.33
    rst_n rising to clk edge                  1.91        0.95        1.37        0.69        1.29        0.71
    rst_n falling to pclk edge               -3.20       -1.21       -1.69       -0.61       -2.67       -0.97
    presetn rising to pclk edge              -0.26       -0.09        0.06        0.12        0.24        0.15

The interface note quotes the table (section Edges across the clocks).

Not run
-------

- Gate-level simulation with delays of a reset near a ``pclk`` edge. The
  directed reset test is zero-delay, so it checks the outcome that the
  interface states for each phase, not the synchronizers' resolution.
- The answer of a transfer cut by ``rst_n`` is not compared with the model
  in the sign-off bench, only in the directed test.
