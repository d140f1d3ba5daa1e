Lock phase fix (release 1.3)
============================

Release 1.3 mends a function fault of releases 1.0 to 1.2 at its cause, in
the region's sample input stage, as an ECO on release 1.2's final
database. The grade's bench found it (tile ``workload`` seed 1).

The fault
---------

The sample input stage of releases 1.0 to 1.2 counts beats from the core
reset, locked or not, and marks every count of 0 on ``first``. An acquire
restarts the count at 0. A lock taken one to three cycles after a
free-running marker therefore sends two markers within four cycles down the
tiles, and a new lock taken after ``run`` is cleared and set again does the
same against the markers that run on in the old phase.

Every unit after the sample input stage either delays the marker with its
beats or frames its beats by it. The window comparator is the one where the
pair reaches the pins, because it selects the beat of its thresholds and
masks (``beat_late``) and of its held hit bits (``beat_hit``) from four taps
of its marker line, one tap per beat. Two markers within four cycles set two
of those bits at once. We worked out from the RTL which cycles that
touches, and saw each case in a differential simulation of the released
and patched RTL outside the project's bench. There every lock's hit map,
neighbor output and readout were compared with the same train locked alone
after a core reset, for three trains and coefficient sets, with thresholds
and masks that differ from window to window:

* A first lock one cycle after a free-running marker. For beat 1 of
  crossing 0 ``beat_late`` selects beats 1 and 2, so each window's
  thresholds and masks are ORed with those of the window Q rows on, and
  hit bits are lost at lock-relative cycle 28. Four of six trains lost
  bits there.
* A first lock two or three cycles after a free-running marker. The two
  beats are selected at lock-relative cycles 17 to 20, which belong to the
  unlocked crossing before the lock, and no output changed.
* A new lock from cycle 4e + 4 to 4e + 7 after the last locked crossing e
  (reachable from the pins from 4e + 6, since a CTRL write reaches the
  core at least 6 cycles after the one before). The time-peak test of
  crossing e reads the new lock's samples, so its kept Et on
  ``nbr_w_data`` (4e + 12 to 4e + 15) changes. The comparator releases
  other held beats into crossing e's hit map (seen at 4e + 27 and
  4e + 29). The new lock's ring writes take the cycles in which a readout
  accepted in crossing e still reads, the write wins, and the last
  readout beats return stale data (seen at 4e + 21 to 4e + 24).
* A later new lock one cycle after a marker of the old phase repeats the
  first case (4e + 25, 4e + 29 and so on). A new lock before 4e + 24 also
  takes old samples into its first energies or into the rise test of its
  crossing 0. Release 1.2's interface left the history undefined there.

The window sum sees the same pair, but only on beats of the unlocked
crossing before a lock. A new lock cannot put a marker in 4e + 1 to 4e + 3,
and 4e + 4 is always marked, so no valid window sum changes.

Search of the framing units
---------------------------

We read every unit that carries ``first``, ``beat``, ``xing`` or a valid
down a delay line or counts from a marker, in the released RTL (rtl/ with
the tower mask patch) and in the patched tree
(build/rtu_region_lock_phase/src/rtl). Cycles below are pin cycles of the
sample beats, with e the last locked crossing and L the cycle of a new
lock.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 20 20

   * - unit
     - takes
     - assumes
     - release 1.2
     - release 1.3
   * - sample input (``rtu_sample_in``)
     - ``smp_valid`` and ``smp_first`` at the pins. Counts beats and
       crossings itself and drives ``first``, ``beat``, ``xing``,
       ``locked``, ``keep`` and ``start``. The phase check compares
       ``smp_first`` with ``beat``, only while locked.
     - It is the source of the marker stream.
     - Marks every fourth cycle from reset, locked or not. A new lock is
       taken as soon as ``run`` is set again, in any phase.
     - Marks only locked and drain crossings, in the lock's phase. No lock
       and no phase error during the drain. ``beat`` runs on in the lock's
       phase, and XING reads 0 without the lock.
   * - pedestal feeder (``rtu_pedestal``, ``rtu_tower_mask``)
     - ``first``, ``locked`` and ``keep`` down a two-stage delay line. The
       lane mask is selected by the input register's ``beat``.
     - Nothing of the marker stream. ``beat`` must be the lock's beat in
       locked beats.
     - Met. Delay only.
     - Met. A pedestal read on a ``smp_first`` during the drain reads a
       word that meets only beats with ``keep`` low.
   * - filter (``rtu_filter``)
     - Valid and marker down an 8-stage delay line to ``kept_*``. The
       16-stage history and the time-peak stages shift every cycle and
       take no marker.
     - K(n) compares with E(n + 1), so crossing n + 1 must hold samples of
       the same lock or zeros. A lock starting from zero history needs 20
       cycles of zero samples before it.
     - A new lock by 4e + 7 changes K(e). A new lock before 4e + 24 takes
       old samples into its first energies or its first rise test.
     - Met. Drain samples are zero, and a new lock comes at 4e + 36 or
       later. The kept Et of drain crossings e + 1 to e + 4 can be nonzero
       on ``nbr_w_data`` and ``ring_data`` with valid low, as in release
       1.2 (seen with COEF 0x54321).
   * - window sum (``rtu_window_sum``)
     - Valid and marker down four stages. ``row_head`` loads beat 0's
       first rows on ``row_first``, and beat 3 wraps to it when the next
       beat is marked.
     - Crossing n needs markers in 4n and 4n + 4 and none in 4n + 1 to
       4n + 3.
     - Met for every valid crossing. The pair falls on the unlocked
       crossing before a lock.
     - Met. The marker of e + 1 comes from the drain.
   * - window comparator (``rtu_window_cmp``)
     - Marker and valid down 8-stage lines. ``head`` loads on
       ``first_line[3]``. ``beat_late`` and ``beat_hit`` are one-hot from
       taps 1 to 4 and 3 to 6, and ``held[1:3]`` load on ``beat_hit``.
     - Crossing n needs markers in 4n, 4n + 4 and 4n + 8, and none in
       4n - 1, 4n + 1 to 4n + 3 and 4n + 5 to 4n + 7. Hit beat 3 of n
       leaves on the marker of n + 2.
     - Fails at a lock one cycle after a marker (hit beat 1 of crossing
       0), and for crossing e at a new lock in 4e + 5 to 4e + 7.
     - Met. The markers of e + 1 and e + 2 come from the drain, and a new
       lock's first marker follows the last drain marker by 4 cycles or
       more.
   * - neighbor outputs and frame flag (``rtu_tile``)
     - ``nbr_w_valid`` and ``nbr_w_first`` are the kept valid and marker.
       ``stat_nbr_err`` registers ``nbr_e_valid`` with ``nbr_e_first``
       unequal to the own kept marker.
     - The own kept marker has the stream's phase whenever ``nbr_e_valid``
       is high.
     - After a core reset an unlocked copy keeps its own count's phase,
       and a locked east copy off that phase sets ``nbr_frame_err`` (three
       of four phases). After a stop the count keeps the last lock's phase
       and nothing is set.
     - An unlocked copy has no markers, so every east beat 0 would set the
       flag (seen at all four phases with the qualifier taken out). The
       region counts it only with ``own_valid``. ``nbr_w_first`` pulses
       with valid low for the drain's 8 crossings (4e + 16 to 4e + 44).
   * - ring (``rtu_ring``)
     - Tile 0's kept valid and marker. ``start`` down 11 stages restarts
       the crossing number. Beat and crossing are counted from the marker,
       in valid beats only.
     - A marker on beat 0 of every valid crossing and on no other valid
       beat. The restart comes with the lock's first marker.
     - Met. The early marker comes with valid low. A K(e) changed by an
       early new lock is written as it is, so a later readout of crossing
       e returns it.
     - Met. Drain markers come with valid low and are ignored. The ring
       numbers from each lock, and the old lock's entries keep their old
       numbers until they are written again.
   * - readout (``rtu_readout``)
     - ``locked``, ``beat`` and ``xing`` of the input register, not the
       marker. An accept needs the lock. Reads start on beat 0 and count
       16 beats.
     - ``beat`` keeps the lock's phase for an accept that waits past the
       lock end. No ring write of a new lock meets its reads.
     - A new lock by 4e + 8 writes the ring from L + 13, while an accept
       in crossing e reads until 4e + 21 (stale beats seen with new locks
       at 4e + 5 and 4e + 7).
     - Met. The first ring write of a new lock is at 4e + 49 or later, and
       an accept in the last beats of e starts at 4e + 5 as before.
   * - hit output (``rtu_hit_out``)
     - Tile 0's hit valid, marker and bits down two stages.
     - Nothing.
     - ``hit_first`` pulses every fourth cycle before the first lock.
     - ``hit_first`` pulses only for locked and drain crossings, with
       valid low for the drain (4e + 31 to 4e + 59).
   * - STATUS and XING (``rtu_regs``)
     - ``locked``, ``xing``, the phase error, the frame flag and the accept
       overlap.
     - Errors come only from locked beats.
     - Met, apart from the frame flag above.
     - Met. STATUS read 0x1 after every relock of the simulation, with
       ``smp_first`` off the old phase during the drain.
   * - configuration, APB (``rtu_tile_cfg``, ``rtu_apb``)
     - None of the four.
     - Nothing.
     - Not affected.
     - Not affected.

We found no case in which release 1.3 still misbehaves. Every assumption
above holds for its marker stream, and in the simulation no output of
release 1.3 differed from the lone lock. That covered first locks at all
four phases of six trains, and for three trains a second train starting at
every cycle from 4e + 4 to 4e + 48, which locked from 4e + 36 on. Its frame flag stayed clear with the east copy locked 10 crossings
earlier and stopping 5 crossings later, at all four phases.

These were not covered: a core reset during the drain, an accept during
the drain (ignored silently by the RTL's ``locked`` term), an accept in the
cycle of a new lock after a drain, locks longer than 128 crossings, two
abutted copies, and ``PHI_ROWS`` = 12.

Drain length
------------

Counted from the last sample beat of crossing e (4e + 3), each unit needs
the following from the drain:

=====================  ==============================================  =========  ======
unit                   needs after 4e + 3                              until      cycles
=====================  ==============================================  =========  ======
window sum             marker of e + 1, for the beat 3 wrap of e       4e + 4     1
filter, time peak      zero samples of e + 1                           4e + 7     4
window comparator      marker of e + 2 for hit beat 3 of e, and no     4e + 8     5
                       marker between
readout                no ring write of a new lock before 4e + 22      4e + 8     5
filter history         zero samples in 16 history stages and the       4e + 23    20
                       crossing before them
=====================  ==============================================  =========  ======

The last hit beat of crossing e leaves at 4e + 30, and crossing e + 1 would
leave the hit pins at 4e + 34. The drain of 8 crossings runs to 4e + 35, so
it has 12 cycles more than the filter needs and one more than crossing
e + 1 needs.

We checked the table with the drain cut short in copies of the patched
RTL, against the same lone locks:

=========  ==============  ============================  =======================================
drain      new lock from   relocks that differ (of 45,   first difference
crossings                  three trains)
=========  ==============  ============================  =======================================
1          4e + 8          20, 45, 45                    hit beat 3 of e (4e + 30) and the new
                                                         lock's kept Et
2          4e + 12         20, 16, 17                    the new lock's kept Et, from its history
4          4e + 20         15, 0, 6                      the same, for locks at 4e + 20 to 4e + 23
5          4e + 24         0, 0, 0
8          4e + 36         0, 0, 0
=========  ==============  ============================  =======================================

Failing runs on release 1.2's RTL
---------------------------------

The bench patch of release 1.3 was run once on release 1.2's RTL (the tower
mask tree) with all 14 runs, as separate runs in a configuration of the
build folder, at 6.666 ns and at 6.25 ns. None of them passes at either
period, because the checker now fails any beat 0 marker before the first
lock after a core reset:

.. code-block:: text

   ERROR at 203.8 ns, cycle 30 (lock-relative -1): beat 0 marked before the
   first lock after the core reset: nbr_w_first 1, hit_first 0

The new cases also fail on the fault itself:

=====================  ===============================================================  ==============================
run                    first report line of its kind                                    cause
=====================  ===============================================================  ==============================
``lock_phase``         ``cycle 4561 (lock-relative 0): nbr_w_valid high where no beat   relock inside what release 1.3
                       is due``                                                         makes the drain
``lock_phase``         ``STATUS errors 011 after the relocks of phase 0`` (and phases   phase and frame errors of the
                       1 to 3)                                                          early relock
``lock_phase``         ``cycle 18958 (lock-relative 28): hit_data of crossing 0 beat    the comparator selecting two
                       1 is 0000000000000000, expected 0200000000000000`` (phase 2)     beats at the first lock
``east_lock``          ``offset 0: nbr_frame_err set before this copy locked``          frame check of an unlocked
                       (phases 0, 2 and 3)                                              copy
``gaps``               ``cycle 6945 (lock-relative 0): nbr_w_valid high where no beat   early relock
                       is due``
``random`` (6.25 ns)   ``cycle 56868 (lock-relative 28): hit_data of crossing 0 beat    the comparator, at a drawn
                       1 is 0000000000000000, expected 00c0000000000000``               lock phase
=====================  ===============================================================  ==============================

On release 1.3's RTL all 14 runs pass at both periods, in the sign-off
command's bench and run by hand in both simulators (the summary lines of
six runs are equal). The checks were also seen to fail on two further bad
inputs: an RTL copy whose STATUS frame bit never sets fails ``east_lock``
and ``neighbor``, and each of the six new model tests fails on release
1.2's model and on three model mutants (no drain, an unqualified frame
check, history kept across locks). The tower mask bench's ``resets`` run
at 6.25 ns fails as in release 2.0 (``transfer to 801c ended 19 pclk
cycles after rst_n fell``), and the patched one passes.

The sign-off command takes at most 12 runs of a bench, so the region's
configurations run the new cases in the runs of the tests nearest to them
(``+test=neighbor+east_lock +seed=4`` and
``+test=phase+tower_mask+lock_phase +seed=9``), and the tile's, which has
ten runs, as runs of their own (seeds 12 and 13).

ECO
---

The patch was set against the plan's estimate before the first run:
about 22 changed registers of the sample input stage, 30 to 80 cells, and
up to 20 repeaters, so ``cells_added`` is bounded at 100. The patch script
found 17 changed registers (``hold``, ``count_beat``, ``count_xing[0]``,
``slot``, ``keep``, ``locked``, ``first``, ``beat``, ``start`` and
``u_regs.status[2]``), and proved the other five crossing count bits
unchanged. The pedestal feeder's address and read registers keep their
cones.

==============================  ========  ===========================================
part                            cells     note
==============================  ========  ===========================================
new registers                   5         ``draining``, ``drain_count`` and
                                          ``own_valid``
gates copied from the patched   46        the cones of the 17 changed registers
netlist
taps                            2
clock leaves                    3         for the 5 new registers
repair buffers                  38        on ``count_xing[0]`` and the frame check's
                                          nets down the middle channel
hold stage                      0         no endpoint below 0.06 ns
==============================  ========  ===========================================

The patch added 94 cells and removed 24 released ones, moved none and
resized none. Release 1.1's new registers stand in the released netlist as
``tower_mask_N``, so the patch script reads them under their RTL names
through a wrapper that checks their cell kinds and refuses the patch if one
of them has changed. A first build kept the new logic inside the north
band's fence while its inputs and the crossing count sit in the middle
channel, and sign-off read -0.756 ns on ``smp_valid`` to
``count_xing[0]``. Without the fence the gates sit beside their inputs.

The figures below are from the sign-off command's own runs of the ECO
layout and the project's checks on it, before the release run, with release
1.2's from its record.

=====================================  ===========================  ===============================
figure                                 release 1.2                  release 1.3
=====================================  ===========================  ===============================
setup, slow, ``func`` / ``shift``      +0.180 / +0.267 ns           +0.184 / +0.320 ns
hold, fast                             +0.077 ns                    +0.075 ns
power, typical, bench workload         279.2 mW                     279.5 mW
clock slew, typical                    106 ps                       107 ps
static IR drop                         0.327%                       0.327%
flat check, setup slow / hold fast     +0.178 / +0.077 ns           +0.182 / +0.077 ns
insertion delay, skew (flat, slow)     2.46 to 2.87, 0.402          2.465 to 2.868, 0.402
views, slow / typical / fast           13.4 / 7.9 / 5.0 ps          13.4 / 7.9 / 5.0 ps
two copies, slow / fast (setup, hold)  +2.52/+1.56, +4.98/+0.53 ns  +2.517/+1.562, +4.976/+0.526 ns
chains on ``clk``                      2,545 to 2,550               2,546 to 2,550
cells added, removed, moved, resized                                94, 24, 0, 0
coverage, lines and branches           100%, 100%                   100%, 100% (606, 230)
mutants, all and control               30 of 30, 20 of 20           29 of 30, 20 of 20
=====================================  ===========================  ===============================

The LEF equals release 1.2's byte for byte, and ``make lock-phase-lef``
fails on a copy with one pin shape moved. The equivalence check proves the ECO's final
and synthesized netlists equal to the patched RTL, and release 1.2's
netlist against the same RTL is not equivalent. A second build from the
same patch gave the same DEF and netlist, byte for byte.

The tile's configuration of release 1.3 reads release 1.0's tile netlist
and layout with the patched sources and bench: 28 checks passed, coverage
100% and 100% (276 lines, 88 branches), mutants 27 of 30 and 20 of 20.

Release 2.1
-----------

The 160 MHz grade's region was laid out again through its own flow from
the patched RTL, since its database was never handed off, and its tile
kept release 2.0's layout. Both configurations run the patched bench at
6.25 ns, so the bench's reset test now holds there. The region took eight
runs to close, which the run record of the 160 MHz grade (section Release
2.1) lists with their causes: setup +0.239 ns, hold +0.037 ns, 298.9 mW.
Every release 2.0 goal holds. The tile's bench, coverage (100%, 100%),
mutants (27 of 30, 20 of 20) and gate-level runs pass with its unchanged
netlist, and so do the region's (100%, 100%, 29 of 30, 20 of 20).

Not run
-------

- A core reset or an L1 accept during the drain, an accept in the cycle of
  a new lock after a drain, locks longer than 128 crossings with a relock,
  and ``PHI_ROWS`` = 12 with the patched bench.
- A PED access during a drain with ``run`` clear (the checker expects it
  served from 12 cycles after the lock end, as before).
- Two abutted copies running the lock cases in RTL. The bench drives the
  east copy's bus itself.
- The kit's whole DRC deck on the GDS of releases 1.3 and 2.1.
- The differential simulation of the search, which compared every relock
  with the same train locked alone, is a scratch bench outside the project
  and is not committed. The project's bench runs relocks at every interval
  (test ``lock_phase``) against its own checker, but it was not shown that
  these reach each case of the scratch simulation. The differential
  simulation that release 3.0 commits compares two RTL versions run by the
  same bench, not a relock with the same train locked alone.
