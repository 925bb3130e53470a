.. ============================================================================
.. 08_lane_contexts.rst : lane contexts, rate bench and placement
.. ============================================================================

Run 08: Lane Contexts
=====================

The rate run of the bench took 18.04 bytes a cycle on eight connections in
turn and 17.87 on sixty-four. A trace of the lane's accepts, fetch answers
and turns on the eight connections showed each lane alternating between two
connections and fetching the state for every beat: a beat was accepted,
fetched 4 cycles later, turned to at once, and the next beat came 3 cycles
after that, so a lane took one beat every 7.09 cycles. The lane wrote each
connection back as soon as another beat waited, so the next beat of the
same connection found it gone and fetched it again.

The lane now keeps the state of up to four connections: the one that it
parses and three contexts tagged by flow ID. A beat of a new connection
starts its fetch when it arrives in the lane's register at the distributor,
which now holds the beat until one of the lane's two slots takes it. At a
turn the state that the lane leaves takes the context that the new
connection frees, through a park register, and a context is written back
only when all three are taken or when the distributor asks for it. The
distributor asks when a beat finds its lane's slots full with beats of more
than one connection, so two busy connections do not share a lane for good.
Interface Specification, section 9.1, gives the rules.

On the eight connections each lane now alternates between its two with no
fetch at all; on sixty-four, every beat is fetched and the fetch runs while
the beat ahead is parsed. Of the rate run's beats, 89 of 1,522 on the eight
connections and 2,047 of 2,105 on the sixty-four needed a fetch.

Bench
-----

The bench ran through sign-off (``--only lock,design,bench``) and through the
simulator alone. The runs that changed are below; the other six pass as
before.

=================================  ===========  ===========
Figure (bytes a cycle)             Run 05       Run 08
=================================  ===========  ===========
workload, four connections         32.00        32.00
rate, eight connections            18.04        32.00
rate, sixty-four connections       17.87        32.00
rate, mixed then four              --           32.00
one bank, stride of four           16.39        22.20
one bank, shared under the XOR     15.80        19.41
segments, two and four             8.19, 8.16   8.36, 8.32
export (fails, histogram)          31.02        31.61
ahb readout (fails, histogram)     31.68        31.52
=================================  ===========  ===========

Sign-off's bench check gave 13 of 16 items: the rate run passes, and its
open-item row is removed. The export and ahb runs still fail on the
histogram's cause. The lane's assertions, that a connection is held in one
place, that a fetch answers exactly three cycles after its request, that no
beat arrives for a connection being written back and that a turn starts
only on fetched state, held in every run.

Streams outside the bench
-------------------------

Round-robin streams of full beats over other numbers of connections were
built with the vector generator's own functions (seeds 21 to 24, figure
window after the first rounds, without the bench's bank and share checks)
and run on the old and the new lane. They are not part of the bench.

===========  =========  =========
Connections  Run 05     Run 08
===========  =========  =========
4            32.00      32.00
5            12.29      11.43
6            14.59      15.36
7            16.97      20.10
9            18.14      16.94
10           17.96      19.16
11           18.03      22.67
12           18.11      32.00
16           17.93      25.60
20           18.01      32.00
24           18.06      32.00
32           18.04      32.00
40           17.96      32.00
48           18.02      32.00
128          17.75      32.00
===========  =========  =========

With four lanes the parse capacity equals the beat rate. Where the busy
connections cannot divide evenly among the lanes, one lane holds more of
them than the others and falls behind, and a connection that beats every
five to eleven cycles cannot move to another lane for free, because its
state is still being parsed when its next beat arrives. Sixteen connections
fall short because a lane keeps one context free and so holds three of them,
not four. The Interface Specification, section 3.2, states these limits.

Synthesis and placement
-----------------------

The first version kept a third slot in the lane and wrote the step's result
straight into the contexts. Synthesis gave 121,579 cells, and placement
missed by 117 ps on the path from ``cur_state`` through the parse step into
``ctx_state``. The park register moved that path to one register, and a
shared swap on the turn's input still left the state loop at -105 ps. The
final version reaches ``cur_state`` from the parse step through two
multiplexers, selects the turn's context one-hot, parks the state before it
is arranged, and uses the distributor's copy register as the third slot.
The slow-corner figures, timed as sign-off times each mode, are below.

=======================  ============  ============
Item                     Run 05 RTL    Run 08
=======================  ============  ============
Synthesized cells        113,652       120,867
Registers                22,651        24,300
Placed instances         141,155       146,708
Func setup WNS, placed   -24.6 ps      -22.5 ps
Func setup TNS, placed   -3,714 ps     -704 ps
Shift setup WNS, placed  +510.0 ps     +540.1 ps
Hold WNS, placed         +13.2 ps      +15.8 ps
Utilization              71.34%        71.14%
=======================  ============  ============

The run 05 column was made again from that commit with the same flow, and
gave the same placed figures. The worst func path now runs inside the
lane's second scan stage::

    The worst path runs from g_lane\[3\].u_lane.u_class.data\[56\]$_DFFE_PP_/CLK
    to g_lane\[3\].u_lane.u_class.rq_hash\[1\]$_DFFE_PP_/D, with slack -19.979.

Sign-off's gate-level check (``--only gatesim``) ran the bench on the
synthesized netlist from three random starts and from all ones. Nine runs
pass, the rate run among them, so its open-item row is removed. The export
and ahb runs fail as in RTL. The final netlist was not simulated, because
this run has no routed layout.

Not run: clock trees, routing, the ECO stage and sign-off timing on the new
layout; coverage and mutants; the equivalence proof. The README's routed
figures still come from run 05.
