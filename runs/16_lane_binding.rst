.. ============================================================================
.. 16_lane_binding.rst : ask-back toward a spare lane, rate sweep
.. ============================================================================

Run 16: Lane Binding toward a Spare Lane
========================================

Run 08 measured round-robin streams of full beats at 11.43 bytes a cycle on
5 connections, 15.36 on 6, 20.10 on 7, 16.94 on 9, 19.16 on 10, 22.67 on 11
and 25.60 on 16. Every figure lay below what a fixed, balanced assignment of
connections to the four lanes gives (20, 24, 28, 24, 26.7, 29.3 and 32).
This run is the third attempt at those counts, after runs 08 and 09.

Cause
-----

A beat enters the lane's register at the distributor one cycle after it is
sent, and its fetched state is ready five cycles later. Its parse takes four
cycles, and a write-back frees the connection about three cycles after the
mark. Four lanes carry exactly 32 bytes a cycle, so a lane that idles for a
cycle loses it for good, and a beat that waits holds ``in_ready`` low for
every beat behind it.

A connection that beats every ``N`` cycles can change lanes between two of
its beats only within the ``N - 4`` cycles that its parse leaves. For ``N``
of 5 to 8 that is shorter than the state's round trip, so every move stalls
the ingress. For ``N`` of 9 to 11 a move fits, but every other lane already
holds one connection fewer, so it only changes which lane is busiest. The
best the lanes can do is therefore the fixed assignment, in which the
busiest lane holds ``ceil(N/4)`` connections and sets the rate at
``32 N / (4 ceil(N/4))``. The distributor asked a full, mixed lane for a
write-back whenever a beat found it so, also between equally busy lanes,
and paid the stall each time.

Change
------

The distributor now asks for a write-back only toward a spare lane, one that
has gone four cycles without a beat and holds at least two connections fewer
than the full lane, and the waiting beat goes to the lane that allowed the
move (commits 8fbe663, 0976893 and 10f87a3, Interface Specification, section
9.1). A lane quiet for 15 cycles may take the move whatever it holds, so
stale contexts from earlier traffic do not block it, and a full lane that
holds four connections may ask any spare lane. The quiet count is held at
zero while an ask-back waits, since the wait itself would make every lane
spare (review finding B1). The assertions ``a_release_spare`` and
``a_release_allowed`` check where the waiting beat goes.

Variants that were tried and dropped on the same streams: no ask-back at
all (the bench's four connections after mixed traffic fell to 16.00), a
momentary spare test (12 in turn fell to 24.00), four contexts a lane (16 in
turn reached 32.00, but 20 fell to 26.61 and 64 to 31.82), and write-back
only of contexts idle for 2 to 15 cycles (20 and 64 fell to 14.8 to 28.0).

Figures
-------

The streams were built with the vector generator's own functions and run on
the RTL with assertions on, each checking every record against the model
(means of seeds 21 to 24, outside the bench). The bench's rate run now
measures the same counts (run 15, and run 17 for the final RTL).

=====================================  ========  ========  ========
Bytes a cycle                          3d99fea   8fbe663   10f87a3
=====================================  ========  ========  ========
4, 8, 12, 20, 64 connections in turn   32.00     32.00     32.00
5, 6, 7 in turn                        12.67,    20.00,    20.00,
                                       13.73,    24.00,    24.00,
                                       17.91     28.00     28.00
9, 10, 11 in turn                      16.94,    24.00,    24.00,
                                       19.11,    26.67,    26.67,
                                       22.27     29.33     29.33
16 in turn                             25.60     25.60     25.60
Random, 4 to 16 active                 17.33     19.68     24.54
Eight in turn, pair stopped, six       13.92     14.02     23.91
Eight in pairs of beats                32.00     21.22     32.00
Nine in pairs of beats                 12.92     14.29     24.00
=====================================  ========  ========  ========

The layout was built from the final RTL on 6 threads with the outline of
the frozen design.

==============================  ==================  ==================
Figure                          Frozen (run 11)     10f87a3
==============================  ==================  ==================
Synthesized cells               114,959             115,318
Starting utilisation            66.03%              66.11%
Func setup WNS, placed          -2.2 ps             -21.3 ps
Setup WNS, routed, slow         +5.1 ps             +4.2 ps
Hold WNS, routed, fast          +8.3 ps             +8.2 ps
SLVT after the ECO              23.0%               23.0%
==============================  ==================  ==================

The first global route of commit 8fbe663 alone overflowed by one M7 track
over RQ1, and lowering M7's reserve from 0.15 to 0.12 made it four; the
setting was kept and the later netlists routed with none. The ECO's
threshold recovery split every batch down to single cells when the repair
left less than its 5 ps margin, and ran for over 14 minutes without
finishing. It now keeps the worst slack where the repair left it in that
case (commit 2ca7803).

Open
----

The review of the change (Talc-HPE Plan Review, rows B1 to B7) found no
wrong record, lost data or deadlock. Rows B5 and B6 remain: 13 connections
in bursts of two run at 13.46 bytes a cycle, and two busy connections can
stay on one lane beside a spare lane that holds one connection fewer
(17.96). Neither is a regression against the frozen design. The proposed
fix, weighing lanes by their beats, was not tried. Sixteen connections in
turn stay at 25.60, because a lane keeps three connections. After this third
attempt the counts below 32 stay in the open list with these figures.
Gate-level simulation, coverage and mutants of the final RTL ran in run 17.
