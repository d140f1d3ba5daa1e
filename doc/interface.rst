Region trigger unit interface
=============================

This note describes what is seen at the ports and registers of ``rtu_region``
and ``rtu_tile``. It is written to verify from. Widths are given for
``PHI_ROWS`` = R, with Q = R/4 rows in each beat (Q = 4 at 16 rows, 3 at 12).

Numbering and cycles
--------------------

Towers are numbered by eta column e (0 to 7, west to east) and phi row p
(0 to R-1). Window (e, p) covers columns e to e+3 and rows p to p+3 modulo R.
Its index is e*R + p. Columns 8 to 10 are columns 0 to 2 of the east
neighbor copy.

A crossing is four beats. Beat b carries rows b*Q to b*Q+Q-1 of every column.
Within a beat, tower (e, q), q = p - b*Q, sits at lane e*Q + q. All buses use
this lane order.

Cycle times in this note count ``clk`` cycles from the cycle in which beat 0
of crossing 0 is on the sample pins, crossing 0 being the crossing that
acquired the lock (see below). Beat b of crossing n is then on the sample
pins in cycle 4n + b. Every output below is given as the cycle in which it is
on the pins.

Ports of rtu_region
-------------------

===================  =====  ========  =======  ============================================
port                 dir    width     clock    use
===================  =====  ========  =======  ============================================
``clk``              in     1                  core clock, 150 MHz (160 MHz grade)
``rst_n``            in     1                  core reset, active low, asynchronous assert
``smp_valid``        in     1         clk      beat carries samples
``smp_first``        in     1         clk      beat 0 of a crossing
``smp_slot``         in     6         clk      train slot, read with beat 0
``smp_data``         in     80Q       clk      10-bit samples, lane l at [10l+9:10l]
``nbr_e_valid``      in     1         clk      east neighbor Et valid
``nbr_e_first``      in     1         clk      east neighbor beat 0
``nbr_e_data``       in     24Q       clk      Et of east copy's columns 0 to 2
``nbr_w_valid``      out    1         clk      own Et valid
``nbr_w_first``      out    1         clk      own Et beat 0
``nbr_w_data``       out    24Q       clk      kept Et of columns 0 to 2
``l1a``              in     1         clk      L1 accept, one cycle
``ro_valid``         out    1         clk      readout beat valid
``ro_first``         out    1         clk      readout beat 0
``ro_data``          out    64        clk      readout data
``hit_valid``        out    1         clk      hit-map beat valid
``hit_first``        out    1         clk      hit-map beat 0
``hit_data``         out    16Q       clk      {L1, L0} per window
``pclk``             in     1                  APB clock, at most 50 MHz, asynchronous to
                                                   clk, may stop between transfers
``presetn``          in     1                  APB reset, active low
``paddr``            in     16        pclk     byte address
``psel``             in     1         pclk     APB3
``penable``          in     1         pclk     APB3
``pwrite``           in     1         pclk     APB3
``pwdata``           in     32        pclk     APB3
``prdata``           out    32        pclk     APB3
``pready``           out    1         pclk     APB3
``pslverr``          out    1         pclk     APB3
``scan_en``          in     1                  scan shift enable
``test_mode``        in     1                  reset synchronizer bypass for test
``scan_in``          in     9                  chains 0 to 7 on clk, chain 8 on pclk
``scan_out``         out    9                  chains 0 to 7 on clk, chain 8 on pclk
===================  =====  ========  =======  ============================================

``scan_en`` and ``test_mode`` are held low in functional operation. With
``scan_en`` high every clock gate is open, so the gated registers (WIN,
LATENCY, COEF, SHIFT and the readout's read data flops) load their data
inputs in every cycle, and their contents are not defined afterwards.
Release 3.0 gates further registers inside the tiles and the ring (the
filter history and time-peak stages, the window sums' first rows, the
window comparator's held hit beats and first rows, the neighbors' window
maxima and the ring's write data), and the same holds for them. The
filter's bank turn is one-hot again within three cycles after a scan
shift, and its outputs equal release 1.3's again within 30 cycles, once
the history and the pipeline behind it have been rewritten, so no core
reset is needed for that. Release 3.0 changes no value at
any port in any cycle.

Lock and crossing time
----------------------

The unit processes crossings only while ``CTRL.run`` is set. With ``run``
set and the unit not yet locked, the first cycle with ``smp_valid`` and
``smp_first`` both high acquires the lock. That beat is beat 0 of crossing 0.
From then on a new crossing starts every four cycles, whatever the sample
pins carry, so crossing time runs on while ``smp_valid`` is low.

- A beat with ``smp_valid`` low enters the filter as a zero sample after
  pedestal subtraction. A crossing with no valid beat is still a crossing. It
  takes a ring buffer entry and completes the time-peak test of the crossing
  before it.
- ``smp_slot`` is read in beat 0 of each locked crossing when ``smp_valid`` is
  high. Otherwise the slot of the previous crossing is kept.
- ``smp_first`` is only checked once the lock is held. A valid beat whose
  ``smp_first`` does not match beat 0 sets ``STATUS.smp_phase_err``. The beat
  is used at the position that the lock gives it, and the phase never moves.
- Clearing ``run`` ends the lock at the next crossing boundary. The crossing
  in progress and the crossings already in the pipeline complete, and their
  outputs appear as usual. Beats after the lock ends enter as zero.

Release 1.3 changes how crossings are framed around a lock. Every unit that
follows the sample input frames its beats by a beat 0 marker that travels
with them, so the marker stream must be well formed: markers exactly four
cycles apart, or none.

- After a core reset no marker is sent until the first lock. A core reset
  during a drain ends it.
- While the lock is held, beat 0 of every crossing is marked.
- When the lock ends, a drain of 8 crossings follows in the lock's phase.
  If e is the last locked crossing (pin cycles 4e to 4e + 3), the drain
  covers pin cycles 4e + 4 to 4e + 35 and marks beat 0 of crossings e + 1 to
  e + 8. Its beats enter as zero and are not valid at any output. Drain
  crossings write no ring entry, and an ``l1a`` in the drain is ignored as
  outside any lock.
- A CTRL write that sets ``run`` and is performed in cycle c (found from
  the pins as for TMASK, see Tower mask) lets a beat 0 on the pins in cycle
  c + 1 or later take the lock.
- A CTRL write that clears ``run`` and is performed in cycle c makes the
  crossing whose beat 3 falls in cycle c + 1 or later the last locked
  crossing e.
- During the drain ``smp_valid`` and ``smp_first`` are ignored. A
  ``smp_first`` there acquires no lock and sets no error, even with ``run``
  set.
- A new lock is acquired only after the drain, from pin cycle 4e + 36 on, on
  the first cycle with ``run`` set and ``smp_valid`` and ``smp_first`` both
  high. That beat is beat 0 of crossing 0 of the new lock, in whatever phase
  the pins give it.

The drain's length comes from the deepest unit that frames beats. The last
locked crossing's last hit-map beat leaves at 4e + 30, the time-peak test
of that crossing reads crossing e + 1, whose hit-map beats would end at
4e + 34, and the filter history of four crossings holds only zeros once
crossings e + 5 to e + 8 have entered. Every lock therefore starts with a
zero filter history, after a core reset and after ``run`` is cleared and set
again alike.

Releases 1.0 to 1.2 mark every fourth cycle from the core reset on, locked
or not, and take a new lock as soon as ``run`` is set again. A lock taken
off that free-running phase put two markers within four cycles, which the
window comparator and the window sum frame as two beats at once (see the
release notes' erratum).

Outputs
-------

======================  ====================  ==================================
output                  cycle on the pins     content
======================  ====================  ==================================
``nbr_w_*``, beat b     4n + b + 12           kept Et of crossing n, columns 0 to 2
``hit_*``, beat b       4n + b + 27           hit bits of crossing n
``ro_*``, beat i        see Readout           kept Et of crossing t - L
======================  ====================  ==================================

``nbr_w_valid`` and ``hit_valid`` are high in exactly the cycles listed for
every locked crossing, and low otherwise. ``nbr_w_first`` and ``hit_first``
mark beat 0. The time from the last sample beat of a crossing (cycle 4n + 3)
to its last hit-map beat (cycle 4n + 30) is 27 cycles, against a bound of 32.

Lane l of ``nbr_w_data`` carries 8 bits at [8l+7:8l], for column l/Q (0 to 2)
and row b*Q + l mod Q. Lane l of ``hit_data`` carries L0 at bit 2l and L1 at
bit 2l+1, for window (l/Q, b*Q + l mod Q).

Neighbor input
--------------

``nbr_e_*`` is the ``nbr_w_*`` of the east copy, which receives the same
crossings in the same cycles. It is therefore sampled at the same cycles,
4n + b + 12, for crossing n. Where ``nbr_e_valid`` is low, columns 8 to 10 of
that beat are zero. An east-most copy sees ``nbr_e_valid`` low throughout, and
a neighbor that stops mid-traffic makes only the beats that it leaves invalid
zero.

While ``nbr_e_valid`` is high, ``nbr_e_first`` must be high exactly in beat 0.
A mismatch sets ``STATUS.nbr_frame_err``, and the data are used as they are.
From release 1.3 the check runs only in the cycles in which the copy's own
``nbr_w_valid`` is high as well, that is in the beats of its own locked
crossings. An unlocked copy, or one in its drain, sends no frame of its own
to compare with, so an east copy that locks earlier or stops later sets no
error. Releases 1.0 to 1.2 compare in every cycle with ``nbr_e_valid`` high.
The cycle of ``nbr_w_first`` never depends on ``nbr_e_*``.

Function
--------

For tower (e, p) in crossing n, with sample x and pedestal d of slot s:

1. u = max(x - d, 0), 10 bits; u = 0 for a beat with ``smp_valid`` low, and
   in release 1.1 also for a tower whose TMASK bit applies to the beat.
2. y = c0*u(n) + c1*u(n-1) + c2*u(n-2) + c3*u(n-3) + c4*u(n-4), 17 bits.
3. E(n) = min(y >> SHIFT, 255).
4. K(n) = E(n) if E(n) > E(n-1) and E(n) >= E(n+1), else 0.
5. S(e, p) = the sum of K over the 16 towers of window (e, p), 12 bits.
6. Window (e, p) is a local maximum when, for every other window (e', p')
   with e' in 0 to 7, ``|e' - e| <= 3`` and p' within 3 rows of p modulo R,
   S(e, p) > S(e', p') if the index of (e', p') is higher and
   S(e, p) >= S(e', p') if it is lower.
7. L0 is set when ``mask0`` is clear, S > ``thr0`` and the window is a local
   maximum. L1 likewise with ``mask1`` and ``thr1``.

Readout
-------

An ``l1a`` in cycle c is accepted when the lock is held in that cycle (the
cycle that acquires the lock counts) and no
``l1a`` was accepted in the 15 cycles before. Otherwise it is ignored and sets
``STATUS.l1a_overlap`` (an ``l1a`` without the lock is ignored silently).

An accepted ``l1a`` in cycle c belongs to crossing t = floor(c/4) and reads
crossing t - L, with L = ``LATENCY``. Its 16 beats leave in cycles r + 3 to
r + 18, where r is the first cycle at or after c + 2 with r mod 4 = 2. Beat i
carries tile k = i/4, beat b = i mod 4 of that crossing: lane l of ``ro_data``
(bits [8l+7:8l], l < 2Q) is the kept Et of tower (2k + l/Q, b*Q + l mod Q).
Bits above 16Q are zero. ``ro_first`` marks beat 0.

The ring keeps 128 crossings, numbered modulo 128 from the lock. A crossing
before the lock, or older than 128 crossings, returns what the ring held.

Registers
---------

Every register is 32 bits at a word address. Reserved bits read 0 and ignore
writes.

=============  ===========  ====  ======================================  =========
address        name         acc   fields                                  reset
=============  ===========  ====  ======================================  =========
0x0000         ID           RO    [31:16] 0x5254, [15:8] 1, [7:0] R        
0x0004         CTRL         RW    [0] run                                 0
0x0008         STATUS       RW1C  [0] locked (RO), [1] smp_phase_err,     0
                                  [2] nbr_frame_err, [3] l1a_overlap
0x000C         LATENCY      RW    [6:0] L, 4 to 120                       64
0x0010         COEF         RW    [4i+3:4i] ci, i = 0 to 4                0x00001
0x0014         SHIFT        RW    [2:0] right shift                       2
0x0018         XING         RO    [6:0] crossing number at the input      0
0x0020 + 4k    TMASK[k]     RW    [2R-1:0] tower mask of tile k           0
0x1000 + 4w    WIN[w]       RW    [11:0] thr0, [15] mask0,                0x80008000
                                  [27:16] thr1, [31] mask1
0x8000 + ...   PED          RW    see below
=============  ===========  ====  ======================================  =========

TMASK exists from release 1.1 on. Release 1.0 refuses its addresses as
unmapped, so a TMASK read that ends with ``pslverr`` tells software that the
mask is absent. ID is the same in both releases.

WIN[w] belongs to window index w = e*R + p, 0 to 8R-1. PED covers the four
pedestal memories: address 0x8000 + 0x800k + 8a + 4h is half h (0 for bits
31:0) of word a of memory k. Word a = 4s + b holds, for tile k, slot s and
beat b, the pedestal of tower (2k + l/Q, b*Q + l mod Q) in bits [8l+7:8l].
Words are written half at a time and read back as written.

A write whose ``LATENCY`` field [6:0] lies outside 4 to 120 ends with
``pslverr`` and leaves the register as it was. Writes to ID and XING are
ignored and end without ``pslverr``. XING reads the number, modulo 128, of
the locked crossing in the sample input register, and 0 without the lock.
``STATUS.locked`` also follows the sample input register. A read performed
in cycle c returns both for the beat on the pins in cycle c - 1.

APB transfers
-------------

``pready`` is low while the transfer is passed to the core and back, so a
core access takes several ``pclk`` cycles. A refused transfer ends with
``pslverr`` high and has no effect, except one in flight when ``rst_n``
asserts (see Resets). ``prdata`` is zero whenever ``pslverr`` is high. The
APB front end refuses some transfers at once, in the first access cycle,
and the core refuses others after the handshake:

=============================================  ====================  =============
refused transfer                               ends                  bench run
=============================================  ====================  =============
address outside the map, inside WIN above      first access cycle    apb
8R-1, or not word aligned (``paddr[1:0]``
not 0)
PED access while the synchronized ``run`` bit  first access cycle    apb
is set
any access while the core is in reset, as      first access cycle    resets
seen in the ``pclk`` domain
LATENCY write with L outside 4 to 120          after the handshake   apb
PED access that reaches the core while         after the handshake   apb
``run`` is set
transfer in flight when ``rst_n`` asserts      at the fourth         resets
that has no answer in the ``pclk`` domain      ``pclk`` edge after
                                               it, or the fifth
                                               (see Resets)
=============================================  ====================  =============

A PED access reaches the core with ``run`` set only where the front end's
copy of ``run`` lags the core's. That copy takes the value of a CTRL write
before that write's transfer ends. After ``presetn`` it reads zero up to
the fourth ``pclk`` edge after ``presetn`` rises, counted as in Edges
across the clocks, so a PED access whose first access cycle begins by then
reaches the core and, with ``run`` set, is refused after the handshake.
Where ``pclk`` stops, the front end sees a change of ``run`` or of the
core's reset made meanwhile only two ``pclk`` edges after it restarts.

The core also holds PED accesses off while the lock is held. The lock ends at
most 4 ``clk`` cycles after ``run`` clears, and the next transfer after the
CTRL write needs at least 6 ``clk`` cycles to reach the core, so this guard
never refuses a transfer that comes from the pins.

Edges across the clocks
-----------------------

Where this note counts the edges of one clock after an edge of the other
clock or of a reset pin, it counts at the pins. The clock trees delay
``clk`` by 2 to 3 ns and ``pclk`` by under 1 ns at the slow corner, and
the signal itself takes time to reach the receiving flop, so an event at
time t on the pins is taken by the first receiving clock edge at or after
t - w on the pins, with w from the table. A positive w means that a
receiving edge up to w before the event still takes it, and a negative one
that the event must lead the edge by at least -w. A receiving edge within
0.1 ns of t - w, on either side, may or may not take it.

.. list-table:: w in ns, release and corner
   :header-rows: 1

   * - event at the pins, and the edges counted after it
     - 1.3 slow
     - 1.3 fast
     - 2.1 slow
     - 2.1 fast
     - 3.0 slow
     - 3.0 fast
   * - APB request (``pclk`` edge that raises it), ``clk`` edges
     - +1.19
     - +0.64
     - +0.87
     - +0.38
     - -2.09
     - -0.66
   * - ``rst_n`` rising, ``clk`` edges
     - +1.92
     - +0.95
     - +1.43
     - +0.64
     - +1.88
     - +0.89
   * - ``rst_n`` falling, ``pclk`` edges
     - -3.45
     - -1.51
     - -3.18
     - -1.23
     - -1.86
     - -0.71
   * - ``presetn`` rising, ``pclk`` edges
     - -0.26
     - -0.09
     - -0.23
     - -0.01
     - +0.19
     - +0.14

The figures are timed on sign-off's extraction of each hand-off layout,
without derating or clock uncertainty (``make edge-windows``, run record
Core ready after the APB reset).

Tower mask
----------

Release 1.1 adds one mask bit per tower, so that a noisy tower can be
silenced without masking the 16 windows that it reaches. TMASK[k] covers the
2R towers of tile k in the lane order of the pedestal words: bit j, with
beat b = j / 2Q and lane l = j mod 2Q, masks tower (2k + l/Q, b*Q + l mod Q),
whose pedestal is in bits [8l+7:8l] of PED word 4s + b of memory k. Bits 2R
to 31 are reserved (none at 16 rows, 24 to 31 at 12 rows).

A masked tower's sample is forced to zero ahead of the pedestal
subtraction, so its u is zero (step 1 of the function). Its filter history
then drains, so its Et and kept Et can still be nonzero in crossings m to
m + 3, and its Et is zero from crossing m + 4 on, where m is the first
crossing that the mask applies to that tower (m depends on the tower's
beat, see below). Everything after the filter sees that
Et: the ring and readout, ``nbr_w_data``, the window sums and the hit map.
The mask does not touch the pedestal memories.

Because K(n) also looks at E(n+1), a mask changes the kept Et of crossing
m - 1 as well. With COEF 0x11111, SHIFT 0 and samples 10, 20 and 40 in
crossings m - 2, m - 1 and m, K(m - 1) is 0 without the mask and 30 with
it. Likewise, when a tower whose sample is steady and above its pedestal is
unmasked, its Et rises over at most five crossings and then stays, and it
gives a kept Et where a rise is followed by a crossing that does not rise.
Where Et rises at every step until it levels off (COEF 0x00001, or 0x11111
with SHIFT 0) that is exactly one kept Et, so its windows can fire once. A
flat step in between gives more (COEF 0x10001 gives two).

TMASK may be written while ``run`` is set, unlike PED. A write applies at an
exact cycle, which is found from the pins as follows:

- The front end raises its request to the core at the ``pclk`` edge that
  ends the first access cycle of the transfer, and the request passes a
  two-flop synchronizer. The core performs the access in the ``clk`` cycle c
  that begins at the second rising ``clk`` edge after that ``pclk`` edge,
  counted as in Edges across the clocks (row APB request).
- This holds where the previous transfer ended at least 4 ``clk`` and 3
  ``pclk`` cycles before that ``pclk`` edge, since the front end raises a
  new request only after the previous acknowledge has fallen. A reset of
  either domain counts as the end of the previous transfer, and a transfer
  refused at once does not count. After ``presetn`` the rule holds for
  transfers whose first access cycle begins at or after the third ``pclk``
  edge after ``presetn`` rises.
- A TMASK write performed in cycle c applies to every beat on the sample
  pins in cycle c and later, and beats before cycle c use the old value.
  For tower (e, p) in beat b = p div Q, the first crossing that uses the new
  bit is therefore the first crossing n with 4n + b >= c. The crossing in
  progress in cycle c can thus use the old value for its earlier beats and
  the new value for its later ones.

TMASK is cleared by ``rst_n`` and kept through ``presetn``. Its accesses
follow the rules of the core registers: they are refused at once while the
core is in reset, are never refused because of ``run`` or the lock, and end
without ``pslverr`` otherwise. A read returns the mask in the same number of
cycles as the other core registers, and reserved bits read 0 and ignore
writes. A TMASK write never changes a pedestal word, although PED word
addresses 0x8020 to 0x802C have the same low address bits.

Where requests meet
-------------------

- A TMASK write while running applies from an exact cycle, given under Tower
  mask. A TMASK access and a PED access at aliasing addresses, one after the
  other, each act only on their own register or memory word.
- A WIN, COEF or SHIFT write performed in cycle c applies to every crossing
  whose beat 0 is on the pins after cycle c. A crossing with a beat on the
  pins by cycle c whose last hit-map beat leaves after it may use either
  value, per tower for COEF and SHIFT and per window for WIN, and none goes
  back to the old value once it has used the new one. The time-peak test of
  the first crossing on the new value compares it with the crossing before,
  which may still use the old one. Exact results therefore need the write
  to be made with ``run`` clear, once the last locked crossing has left the
  hit pins. Releases 1.0 to 1.2 can form one Et from both COEF values
  (see the release notes' erratum).
- A LATENCY write performed in cycle c applies to every ``l1a`` on the pins
  in cycle c and later. A readout in progress keeps the value that it
  started with.
- Ring writes and readout reads never meet, because each ring memory is
  written in two cycles of four and read only in the other two.
- Pedestal reads by the filter and APB pedestal access never meet, because
  APB access needs ``run`` clear and the lock ended.
- An error on the pins in cycle c (the sample beat for ``smp_phase_err``,
  the ``nbr_e_*`` beat for ``nbr_frame_err``, the ``l1a`` for
  ``l1a_overlap``) sets its ``STATUS`` bit in cycle c + 1, so a read
  performed in cycle c + 2 or later returns it, and a write-one-to-clear
  performed in cycle c + 1 leaves it set.

Resets
------

===========  ============================  ====================================================
reset        minimum length                what it does alone
===========  ============================  ====================================================
``rst_n``    16 clk cycles and 4 pclk      clears every core register, the lock, the filter
             cycles, both clocks running   history, the pipelines and the readout. Memory
                                           contents are kept. Outputs go invalid in the first
                                           cycle of the reset. Core APB accesses whose first
                                           access cycle begins from the third ``pclk`` edge
                                           after it asserts are refused at once while it
                                           lasts
``presetn``  4 pclk cycles and 4 clk       clears the APB front end. A transfer in flight is
             cycles, both clocks running   performed by the core entirely or not at all. Core
                                           registers and traffic are not affected
===========  ============================  ====================================================

Both resets assert asynchronously and are released through synchronizers.
Edges after a reset pin are counted as in Edges across the clocks. The core
leaves its reset at the second ``clk`` edge after ``rst_n`` rises, or with
the pin in test mode. Up to that edge it ignores ``smp_*``, ``l1a`` and
``nbr_e_*``, so a framing mismatch on ``nbr_e_*`` sets no error. The APB
front end sees the core's reset only through a two-flop ``pclk``
synchronizer that no reset clears, and that follows the core's reset
while ``presetn`` holds the front end. After ``rst_n`` rises, an access
whose first access cycle begins within 2 ``clk`` and 4 ``pclk`` cycles may
still be refused at once. After ``presetn`` rises, the first access is
served normally, but a refusal in the first 2 ``pclk`` cycles may take up
to 3 access cycles instead of one. With ``test_mode`` high both reset
synchronizers are bypassed, and each domain leaves reset with its reset
pin.

A transfer in flight when ``rst_n`` asserts, or whose first access cycle
begins by the second ``pclk`` edge after it, ends exactly once:

- A transfer that the front end refuses at once (the first two rows of the
  refusal table) ends so, in its first access cycle.
- A transfer whose final access cycle has begun (``pready`` high) ends as
  answered before the reset.
- A transfer whose answer reached the front end's acknowledge synchronizer
  before the core's reset did ends with that answer, at the second or third
  ``pclk`` edge after ``rst_n`` asserts. The core performed it.
- Any other transfer ends with ``pslverr`` and zero ``prdata`` at the fourth
  ``pclk`` edge after ``rst_n`` asserts, or the fifth where the synchronizer
  resolves late. The core may or may not have performed it, so a write
  refused this way may have taken effect, and a PED word so written
  survives the reset.

Releases 1.0 to 1.2 can end such a transfer otherwise (see the release
notes' erratum).

Each reset clears its outputs as soon as it asserts. They read as follows
during the reset and after it:

=======================================  =======  ==================================================
output                                   reset    value
=======================================  =======  ==================================================
``nbr_w_valid``, ``nbr_w_data``          rst_n    low and zero until the first beat of the first lock
``hit_valid``                            rst_n    low until the first beat of the first lock
``hit_data``                             rst_n    zero in every cycle in which ``hit_valid`` is low
``nbr_w_first``, ``hit_first``           rst_n    low during the reset, afterwards meaningful only
                                                  while the matching valid is high (low until the
                                                  first beat of the first lock from release 1.3,
                                                  and pulsing every fourth cycle before it in
                                                  releases 1.0 to 1.2)
``ro_valid``, ``ro_data``                rst_n    low and zero until the first readout beat
``ro_first``                             rst_n    low, and high only in beat 0 of a readout
``pready``, ``pslverr``, ``prdata``      presetn  low and zero, and afterwards nonzero only in
                                                  the access cycle that ends a transfer
``scan_out``                             neither  the last flop of each chain
=======================================  =======  ==================================================

Ports of rtu_tile
-----------------

===================  =====  =======  ===================================================
port                 dir    width    use
===================  =====  =======  ===================================================
``clk``, ``rst_n``   in     1        core clock and the released core reset
``smp_valid``        in     1        beat of a locked crossing
``smp_first``        in     1        beat 0 of each locked and drain crossing (1.3)
``smp_data``         in     20Q      pedestal-subtracted samples of the tile's two columns
``cfg_coef``         in     20       COEF, held
``cfg_shift``        in     3        SHIFT, held
``cfg_we``           in     1        write WIN of this tile
``cfg_addr``         in     5        local window w = c*R + p, c = 0, 1
``cfg_wdata``        in     32       WIN format
``cfg_rdata``        out    32       WIN at the previous cycle's ``cfg_addr``
``nbr_e_valid``      in     1        Et of the east tile
``nbr_e_first``      in     1        east beat 0
``nbr_e_data``       in     24Q      Et of the three columns to the east
``nbr_w_valid``      out    1        own Et valid
``nbr_w_first``      out    1        own Et beat 0
``nbr_w_data``       out    24Q      own two columns, then the east input's first column
``win_e_in_valid``   in     2        window data from the east exists (near, far)
``win_e_in_data``    in     36Q      window maxima of the three columns to the east
``win_w_in_valid``   in     2        window data from the west exists (near, far)
``win_w_in_data``    in     36Q      window maxima of the three columns to the west
``win_e_out_valid``  out    2        to the east tile
``win_e_out_data``   out    36Q      west input's last column, then own two columns
``win_w_out_valid``  out    2        to the west tile
``win_w_out_data``   out    36Q      own two columns, then the east input's first column
``ring_valid``       out    1        own kept Et valid
``ring_first``       out    1        own kept Et beat 0
``ring_data``        out    16Q      own kept Et, lanes as ``nbr_w_data`` lanes 0 to 2Q-1
``hit_valid``        out    1        hit beat valid
``hit_first``        out    1        hit beat 0
``hit_data``         out    4Q       {L1, L0} of the tile's windows in the beat
``stat_nbr_err``     out    1        one-cycle pulse on an east framing mismatch (1.3: counted by the region only with its own crossing valid)
``scan_en``          in     1        scan shift enable
``test_mode``        in     1        test mode
``scan_in``          in     8        scan chains
``scan_out``         out    8        scan chains
===================  =====  =======  ===================================================

Tile timing, counted as above for the region: ``smp_*`` beat b of crossing m
arrives in cycle 4m + b + 4. ``nbr_w_*`` and ``ring_*`` of crossing n beat b
leave in cycle 4n + b + 12 and ``nbr_e_*`` arrives in the same cycle.
``hit_*`` leaves in cycle 4n + b + 25. The third column of ``nbr_w_data`` and
of ``win_w_out_data`` is the first column of the matching east input, passed
through without a register (zero where its valid is low), and the first
column of ``win_e_out_data`` is the last column of ``win_w_in_data``. Each
tile therefore sees the three columns to its east in one cycle, and identical
tiles need no position setting.
