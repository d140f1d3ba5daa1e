Flat timing at the sign-off extraction
======================================

The flat check timed the region with its four tiles on the flow's own
netlists and SPEF. Those leave out the antenna diodes, and after the hold
ECO the region's SPEF was the one from before the ECO. Both corners also
used the platform's nominal RC, while sign-off extracts the slow corner
with maximum and the fast corner with minimum RC. The region's own hold
at the fast corner is +0.033 ns at sign-off, so a path through a tile
could miss where the flat check passed.

We now read the sign-off command's extraction of each final layout
(``make extract``): its netlists, which hold every cell on a signal net,
and one SPEF for each corner. A driver without parasitics fails the check.

Runs
----

Both runs are on the final layouts of the tile and of the region after its
hold ECO, built from the flow of commit ``3426451`` (the same layouts as
signed off in the run record Sign-off).

The old inputs, timed with the new check at the fast corner in ``func``,
fail, since the ECO's 22 delay cells and the nets that it rerouted have no
parasitics::

  func   fast        2.048    0.000     0.061    0.000        1.058  1.208  0.150  20235
  MISS func fast: 41 drivers without parasitics

With the sign-off extraction (``make -f signoff/checks.mk check-flat``)::

  mode   corner  setup WNS      TNS  hold WNS      TNS  latency min    max   skew  sinks
  func   slow        0.212    0.000     0.147    0.000        2.427  2.707  0.280  20235
  func   fast        1.994    0.000     0.032    0.000        1.142  1.271  0.129  20235
  shift  slow        1.100    0.000     0.147    0.000        2.427  2.707  0.280  20235
  shift  fast        4.510    0.000     0.032    0.000        1.142  1.271  0.129  20235
  flat timing: PASS, 4 runs, limits 5.1 ns insertion, 0.7 ns skew

==========================  =================  ====================
figure                      nominal RC, flow   sign-off RC, extracted
                            netlists           netlists
==========================  =================  ====================
hold WNS, fast, func        +0.061 ns          +0.032 ns
setup WNS, slow, func       +0.270 ns          +0.212 ns
insertion delay, slow       2.23 to 2.53 ns    2.43 to 2.71 ns
skew, slow                  0.303 ns           0.280 ns
insertion delay, fast       not reported       1.14 to 1.27 ns
skew, fast                  not reported       0.129 ns
drivers without parasitics  41 (not checked)   0
==========================  =================  ====================

The worst hold endpoints are the memory data inputs that the hold ECO
mended (+0.03 ns, the same as the region's own sign-off). The worst hold
path into a tile has +0.12 ns (``u_tile3`` window sum alignment registers),
so no tile-to-region path is closer than the region's own. Nothing needed
a fix.

The typical corner is not timed flat. The setup WNS is the region's own
worst path (a memory read), which the flat run reproduces exactly.
