Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below was shown with a
failing case. The plan in the Region trigger unit plan and interface notes
contains the fixes.

A second review of the same plan raised two further cases (R-1 and R-2). The
fix for R-1 changed the neighbor chain, so the changed chain was worked
through again (R-3).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - DR-1
     - With one framed tile bus, a tile must wait for the column that it
       forwards, so every copy's ``nbr_w_*`` waits for its ``nbr_e_*``.
       Across four abutted copies the west-most copy's last hit beat came
       at edge 38 against 28.
     - serious
     - Superseded by R-1. The forwarded column now passes through the tile
       without a register, so ``nbr_w_*`` never depends on ``nbr_e_*``
       timing and every tile samples its east inputs in one cycle.
     - Bench run ``neighbor``: assertion that the ``nbr_w_first`` cycle does
       not move with ``nbr_e_*`` idle or busy. Two-copy simulation in
       tests/.
   * - DR-2
     - The slot is captured at edge 1, so the pedestal of beat 0 reaches its
       output flop at edge 3. Subtracting at edge 2 used the previous
       crossing's pedestals for beats 0 and 1.
     - serious
     - Samples wait two cycles for the memory and are subtracted in cycle
       4m + b + 4.
     - Bench run ``random`` with a different pedestal for every tower, slot
       and beat, checked against the model.
   * - DR-3
     - The neighbor bus was said to carry 24 towers per beat, which needs
       192 bits.
     - minor
     - The bus carries 3Q towers (the beat's rows of three columns), 96 bits
       at 16 rows.
     - Covered by the tests of DR-1.
   * - DR-4
     - The latency table charged the tile forward in one copy and not in the
       other, and missed DR-2.
     - minor
     - Recounted in the plan's pipeline table: 27 cycles from a crossing's
       last sample beat to its last hit-map beat, against 32.
     - Bench figure ``trigger_latency_cycles`` in run ``workload``.
   * - DR-5
     - A pedestal access while running was never acknowledged, so ``pready``
       stayed low and the APB bus was locked until ``presetn``.
     - serious
     - A refused access, and any core access during a core reset, ends at
       once with ``pslverr``.
     - Bench run ``apb`` (pedestal access with ``run`` set, then an ordinary
       access) and run ``resets`` (access during core reset).
   * - DR-6
     - An asynchronous core reset 0.5 ns after a memory write edge clears the
       address inside the memory's hold window (up to 0.85 ns at slow),
       writing a wrong pedestal that survives the reset. ``presetn`` can
       likewise clear held APB data mid-handshake.
     - serious
     - No asynchronous reset on registers that drive memory inputs or hold
       APB request data. Memory enables are cleared synchronously.
     - Bench run ``pedreset``: a core reset in every cycle of a pedestal
       write, then a read-back. A netlist query that no flop driving a
       memory input has an asynchronous reset, in the landing checks.
   * - DR-7
     - At 10 or 14 rows, row-major beats give column 2 an uneven tower
       count, so beats 0 and 2 need 88 bits against 84 (14 rows) or 64
       against 60 (10 rows).
     - serious
     - ``PHI_ROWS`` is 12 or 16.
     - Lint and elaboration at both values. The bench runs at the chosen
       value.
   * - DR-8
     - The east-most copy never sees ``nbr_e_first``, so a fixed-offset check
       flags every crossing.
     - minor
     - The check runs only while ``nbr_e_valid`` is high.
     - Bench run ``neighbor`` with ``nbr_e_*`` idle, and with a neighbor that
       stops mid-traffic.
   * - DR-9
     - Counting flops at 63.5 um2, a 16-row tile needs at least 3,300 flops
       and probably over 5,000, so 26,000 cells at 18 um2 understate it, and
       a 74% tile or an outline over 7 mm2 follows.
     - serious
     - The tile is sized from flops and logic apart, the largest tile that
       the outline allows is stated, and ``PHI_ROWS`` drops to 12 if it is
       exceeded.
     - First synthesis of both levels, recorded in runs/, and the floorplan
       check of tile utilization and outline.
   * - DR-10
     - Memory input hold is 0.85 to 1.1 ns at the slow corner, against about
       0.45 ns of clock-to-output, so about 900 inputs miss hold at slow.
     - minor
     - The slow corner is named as binding for memory hold. Hold cells are
       budgeted, and the memory clocks arrive at most about 0.2 ns early.
     - Sign-off hold at both corners on the routed region (after a hold ECO
       on the memory inputs) and the flat timing check.
   * - R-1
     - Kept Et is registered at edge 7. Tiles 0 to 2 sample the next tile's
       own columns at edge 8, but tile 3 gets columns 8 and 9 through two
       region registers and samples them at edge 11, and tile 2 gets column
       8 one crossing late. The beat marker looks right while the sum mixes
       two crossings. A single-copy bench that drives ``nbr_e_*`` at the
       offset the tiles expect passes, and abutted copies give wrong sums
       for windows anchored in columns 5 to 7.
     - serious
     - The region adds no register on the neighbor bus, and each tile
       passes the first column of its east input straight through to its
       west output. Every hop, inside a copy or between copies, is then one
       register, and all three east columns reach every tile in cycle
       4n + b + 13. ``nbr_e_*`` arrives in the same cycle as the copy's own
       ``nbr_w_*``.
     - Two-copy simulation in tests/ against the model's two-copy function,
       and bench run ``neighbor``.
   * - R-2
     - The plan did not say whether crossing time runs on while
       ``smp_valid`` is low. Using valid as the pipeline enable delays the
       peak test of a train's last crossing to the next train (80 cycles
       against 32), joins samples 20 crossings apart in the filter, and
       makes an accept after a gap read a crossing 20 too old.
     - serious
     - Crossing time runs on once the lock is held. A missing beat enters
       the filter as zero, takes its ring entry and completes the previous
       crossing's peak test.
     - Bench run ``gaps``.
   * - R-3
     - With the pass-through column, the tile has combinational paths from
       its east inputs to its west outputs. If a tile's constraints allowed
       the full region input budget (3.3 ns) on ``nbr_e_*`` and the full
       output budget on ``nbr_w_*`` at once, the path could not be timed.
     - minor
     - No region port reaches another through a tile: tile 3's pass-through
       feeds tile 2, and tile 0's feeds the pin from tile 1's register. The
       tile's own constraints bound the pass-through separately from its
       register paths.
     - Tile and region sign-off timing, the flat timing check and the
       check of two abutted copies.

Release 1.1: tower mask
-----------------------

The plan of the tower mask ECO was reviewed the same way, against the
requirements and the released specification, before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - ECO-1
     - The only write path to the north band is the PED strobe, which the
       PED guard blocks while running, so a TMASK write while running never
       arrives. Widened, it would also alias: the north band sees only the
       low address bits, which are equal for TMASK 0x0020 and PED 0x8020,
       so the write would land in pedestal memory 0, word 4.
     - serious
     - TMASK is decoded in ``rtu_regs`` from the full address, with a
       write strobe of its own that the PED guard does not gate. The data
       come on the hold data lines.
     - Bench run ``tower_mask``: a TMASK write while running, then a
       read-back of every pedestal word and of the mask, and TMASK and PED
       accesses at aliasing addresses back to back.
   * - ECO-2
     - Masking at the subtract stage changes the data input of all 320
       subtract-output flops, so the cone copy rebuilds 32 lanes of
       subtract and clamp and the 32-bit read mux: 2,000 to 2,500 cells
       added and 1,400 to 1,800 released cells removed.
     - serious
     - The mask clears the sample ahead of the second sample delay, so the
       subtractor is unchanged, and mask reads join each released read
       data flop through one gate.
     - The run record Tower mask ECO (release 1.1): cells added, removed and
       moved against the estimate, the ``[frozen]`` goals on
       ``cells_added`` and ``cells_moved``, and the equivalence of the ECO
       netlist with the patched RTL.
   * - ECO-3
     - The strobe and the 32 read-back nets run about 4.2 mm between the
       north and south bands as one-cycle ``clk`` paths. Unbuffered that is
       about 0.73 pF against a limit of 0.3 pF, with a far-end slew near
       5.7 ns against 2.5 ns. The ECO steps had no design or setup repair.
     - serious
     - The ECO buffers and repairs the new nets for slew, capacitance and
       setup before routing, with released cells locked, and repairs the
       last setup misses on the sign-off extraction.
     - Sign-off of the ECO: ``electrical`` and ``slack`` in every mode and
       corner, and the flat timing check on the sign-off extraction.
   * - ECO-4
     - Chains 0 to 3 lie wholly in the north band. Twenty north flops on
       each of chains 5 to 7 would need detours of 2.3 to 3.5 mm, and all
       160 on chains 0 to 4 would raise the spread to 32 to 37 against a
       bound of 25.
     - serious
     - New flops join the released serpentine after their nearest flop,
       and the path is cut again into eight chains within two flops of
       equal.
     - The floorplan and chain check on the ECO layout, the scan shift
       simulation through all nine chains, and ``structure`` at sign-off.
   * - ECO-5
     - A kept Et also looks at the next crossing's Et, so masking from
       crossing m changes the kept Et of crossing m - 1 (COEF 0x11111,
       SHIFT 0, samples 10, 20, 40: K(m - 1) becomes 30 instead of 0), and
       unmasking a steady tower gives a kept Et and can fire its windows.
     - minor
     - The interface note states both effects, and when an unmask gives
       exactly one kept Et.
     - Bench run ``tower_mask`` and the model's tests, for both cases.
   * - ECO-6
     - "Bits above 8R are reserved" marks nothing, since a register has 32
       bits and tile k uses bits 0 to 2R - 1.
     - minor
     - Bits 2R to 31 of each TMASK register are reserved.
     - Bench run ``tower_mask``: read-back of the reserved bits at the
       built size, where there are none.

Release 2.0: the 160 MHz grade
------------------------------

The plan of the grade was reviewed against the requirements and the
released figures before its first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - G2-1
     - The tile keeps its 713,937 um2 core, and 62% within half a point
       allows 446,211 um2 of cells. Synthesis at 6.25 ns that upsizes
       1,500 logic cells would pass 62.5% and fail the floorplan check,
       and the tile cannot grow.
     - serious
     - A budget of 446,200 um2 at the floorplan and about 499,700 um2
       (70%) placed, read at the first synthesis, with synthesis at the
       base period as the fallback. The first synthesis gave 442,124 um2
       (61.93%) at the floorplan, so no fallback was needed.
     - ``make grade-floorplan``: 61.93% at the floorplan, 69.33% routed.
       The tile's sign-off goal ``utilisation_pct`` at most 70.
   * - G2-2
     - The region's flow timed the tiles with nominal-RC views up to
       0.22 ns fast through the tiles, so a fix closed in the flow could
       miss at sign-off.
     - serious
     - The grade's region reads the tile's sign-off views in its flow.
       Every fix is judged by sign-off's slack.
     - ``make LEVEL=rtu_region_160 path-classes`` on sign-off's
       extraction: +0.457 ns into and +0.774 ns out of the tiles. Sign-off
       slack +0.255 ns, flat check +0.253 ns.
   * - G2-3
     - Hold at the memory inputs has closed only on sign-off parasitics
       after routing, so designing every fix into the flow would remove
       the step that closed it.
     - serious
     - The hold stage on sign-off's fast parasitics stays as the grade's
       ``7_eco`` stage. It added one delay cell to the flow's 654.
     - Sign-off hold at the fast corner +0.030 ns, and the flat check's
       +0.028 ns.
   * - G2-4
     - The bench runs at 6.666 ns unless told otherwise, so power and the
       crossing tests would come from 150 MHz.
     - minor
     - The grade's design files pass ``+period_ns=6.25`` to every bench
       run.
     - The sign-off bench of both grade configurations (clock check: "the
       runs applied 6.25 ns"), power 298.4 mW in the region.
   * - G2-5
     - At a 0.2 ns clock slew the memories' access leaves 0.23 ns for the
       wire and the clock's variation, and release 1.2's read paths spent
       0.10 to 0.18 ns in wire and repeaters.
     - minor
     - Capture flops beside the read data pins with no repeater between,
       a clock tree slew aim of 0.15 ns, and the useful-skew room kept.
     - ``path-classes``: ring reads +0.306 ns, pedestal reads +0.296 ns,
       at most 122 ps of clock slew at a memory and 9.1 fF on a read data
       pin.

Release 1.3: lock phase fix
---------------------------

The plan of the fix was reviewed once against the requirements, the
released interface and the released RTL. The marker rule held: with markers
only while locked or draining, no unit sees two within four cycles, and a
drain of 32 cycles covers every unit that frames beats. The findings below
changed the rest of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - LP-1
     - Copies A (east) and B (west) are stopped to reload B's pedestals,
       and A is started one APB transfer before B. From A's lock in cycle
       L, A's ``nbr_w_first`` reaches B in L + 12, while B is unlocked,
       past its drain and without markers. B's ``STATUS.nbr_frame_err`` is
       set in L + 13, L + 17 and so on until 12 cycles after B locks.
       Release 1.2 passes this case only because B's free-running count
       keeps the stream's phase.
     - serious
     - The region counts the frame check only while the copy's own
       crossings are valid (tile 3's kept valid, a cycle late as the
       tiles' flags are). The interface, the tile's port table and the model
       state the rule.
     - Bench test ``east_lock`` (in the run ``+test=neighbor+east_lock
       +seed=4`` of the region's configurations and ``+test=east_lock
       +seed=13`` of the tile's): the east copy locked before the copy
       under test and stopped after it, with STATUS read back.
   * - LP-2
     - The grade's tile configuration runs the region bench on the
       released sources. With a fix in the region alone, ``rtu_tile_160``
       keeps failing ``workload`` seed 1, and its coverage, mutants and
       gate-level simulation stay blocked behind it. The region's
       ``resets`` seed 7 also fails, on the bench's core reset pulse of 60
       ``clk`` cycles, which at 6.25 ns is too short for the ``pclk``
       transfers that the test expects refused. The fix does not touch it.
     - serious
     - Every tile configuration of releases 1.3 and 2.1 runs its bench,
       coverage, mutants and gate-level simulation with the patched
       sources and bench on its unchanged tile netlist. The reset test's
       pulse follows the interface's minimum lengths in both clocks.
     - Sign-off of ``rtu_tile_160``, ``rtu_region_160``,
       ``rtu_tile_lock_phase`` and ``rtu_region_lock_phase``.
   * - LP-3
     - ``acquire`` feeds ``pin_locked``, ``pin_beat`` and ``pin_slot``, and
       through ``ped_read`` and ``ped_addr`` the 40 memory input registers
       of the pedestal feeder, which stand at x = 139 to 1,219 um against
       sample pins near 710 um. Gating it by the drain changes 62 registers
       and nine nets across 1.1 mm of the north band, far above the
       estimate of 30 to 80 cells.
     - minor
     - The pedestal read request and address stay on the released acquire
       term, since a read during the drain is harmless. About 22 registers
       of the sample input stage change, and the goal ``cells_added`` of
       100 is set from that count.
     - The run record Lock phase fix (release 1.3), section ECO: cells added, removed and
       moved against the estimate, the ``[frozen]`` goals, and the
       equivalence of the ECO netlist with the patched RTL.
   * - PW-1
     - A case that release 1.3 never ran fails there, for example a PED
       write during a drain with ``run`` clear that the feeder's read
       loses. If release 3.0 carried the fix, a later PED read would
       return the new word where release 1.3 returns the old one, and the
       differential simulation against release 1.3 would fail, as would
       the rule that no output changes. The plan also said both that the
       locked bench judges release 3.0 and that release 3.0's bench adds
       cases.
     - serious
     - A fix for a case that fails on release 1.3 is a patch of its own in
       eco/lock_phase_fix, applied before the low-power patch and on the
       reference side of the differential simulation. The interface and
       the release notes mark the changed behaviour. The locked bench
       judges, with cases added and none removed or loosened.
     - The new drain cases (test ``drain``) run once on release 1.3's RTL,
       with their results in the run record Low-power base (release 3.0);
       the differential simulation against that reference.
   * - PW-2
     - Lock A ends with tower T at Et 200 in its last crossing. After a
       relock, crossing F has Et 150 and F + 1 has Et 100. Release 1.3's
       time-peak stages load zeros through the drain, so T keeps 150 and
       an unmasked window of T alone with an L0 threshold of 120 fires. A
       time-peak stage gated on beat and valid still holds 200, so
       150 > 200 fails, the kept Et is 0, L0 is lost and the ring stores
       0, although the filter history is zero as the plan asks.
     - serious
     - Every register that a new lock reads before it writes (filter
       history, time-peak stages, Et store, held hit bits) is clocked
       through the drain as in release 1.3, and a gate from the valid line
       closes only after the drain. Release 3.0's time-peak entries load in
       turn from a free-running ring, never from the markers, and hold
       what release 1.3's line holds in every cycle.
     - The bench's lock cases at every relock interval, the new drain
       cases, and the differential simulation over every bench run.
   * - PW-3
     - At 2,268 um the tile holds about 446,200 um2 of cells at 62.5%,
       against 440,783 um2 released, so about 5,400 um2 of room. A history
       held in place adds about 128 clock gates and 320 four-way beat
       selections a tile, which the shift line did not need.
     - minor
     - Each measure's area is estimated beside its power before the RTL
       changes. If the tile does not fit, the measure that saves least
       power for its area is cut back first.
     - The plan's section Release 3.0, with six candidates synthesized and
       laid out; the first synthesis of release 3.0's tile (445,313 um2,
       62.37% in 2,268 um) and the floorplan check.
   * - PW-4
     - Balancing only the tile's port registers does not bound the flat
       skew, which covers every flop and memory. Release 1.3 uses 0.402 ns
       of the 0.7 ns, so an unbalanced gate delay on a few hundred sinks
       could use the rest.
     - minor
     - The tree balances through the gates, and the expected flat skew is
       stated in the plan before the tree is built.
     - The flat check of release 3.0 (insertion delay and skew at the slow
       corner).
   * - PW-5
     - The hold margin of +0.050 ns was stated at the fast corner only,
       while hold into the memories binds at the slow corner (hold times
       of 0.85 to 1.1 ns).
     - minor
     - Hold at least +0.050 ns at every corner and mode, as the goal on
       ``hold_slack_ns``, which is the least over all of them.
     - The sign-off hold figures of ``rtu_tile_lp`` and ``rtu_region_lp``.
   * - PW-6
     - Thresholds, masks, coefficients and the register block are gated
       since release 1.0, so an estimate that credits gating them again
       overstates the saving.
     - minor
     - The estimate counts only flops on the free clock (3,501 of the
       tile's 4,333).
     - The analysis table in the plan's section Release 3.0 and the run
       record Low-power base (release 3.0), estimate against measured.

Release 3.0, second round
-------------------------

The second round's plan was reviewed once against the requirements, the
whole plan and the first round's measured figures, for the budgets and for
the change's effect in operation, at limits and at mode changes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - P2-1
     - The two-bank form gives 48.05 - 6.45 = 41.60 mW a tile and
       87.89 + 4 x 41.60 = 254.3 mW, and the span form 264.3 mW, so both
       miss 250 mW at any height. Only the four-bank form reaches it, and
       its 37.9 mW came from a netlist in which synthesis had spread the
       selection into the products.
     - serious
     - The plan states that only the four-bank form was measured within
       250 mW. The form as written is laid out first as a tile alone in
       its derived outline, and its power is measured before the region is
       built on it.
     - The tile trial with the power item, in the plan's section Release
       3.0, second round, and the release's sign-off power figures.
   * - P2-2
     - The trial went from 65.05% at the floorplan to 73% routed. At the
       trial's growth a tile derived at 62.5% would stand at about 70%
       placed, at the bound.
     - minor
     - The height is derived at 61.5% to 62.0%, with the placed estimate
       beside it.
     - The floorplan and chain check's placed and routed figures.
   * - P2-3
     - A 2,400 um tile is 634.9 rows of 3.78 um, so no outline built on
       whole rows has 768,000 um2, and at 2,400 um the trial's netlist
       would stand at 61.46%, under the window.
     - minor
     - The ceiling is 634 rows (2,396.52 um), a die area of at most
       766,900 um2 in the tile's limits. The floorplan check's 62% within
       half a point fixes the outline under it.
     - Sign-off's die area of ``rtu_tile_lp`` and the floorplan check.
