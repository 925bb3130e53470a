.. ============================================================================
.. 22_lane_area.rst : three attempts at the lane's size
.. ============================================================================

Run 22: Lane Area Attempts
==========================

Six lanes within 115,000 synthesized cells need a lane of at most about
14,870 cells, against 22,388 in release 1.0. Three attempts went at the
causes that the size report shows (Implementation Plan, section 2.2), each
built as commits on a side branch, synthesized in full with ``make
size-report`` and run through the bench with ``signoff run
signoff/talc_hpe.toml --only design,bench``. None reached the six-lane size.
Five lanes of the third attempt fit within 115,000 cells, and their
placement was judged. The design stays release 1.0's RTL, and the commits
stay off it (merged into the history with the design's tree unchanged).

Synthesis noise
---------------

Synthesis estimates that the core clock is missed by 150 to 226 ps in
every netlist here, mostly on the lane's state loop, and with the clock out
of reach it keeps the better of two effort levels, a choice that flips from
one edit to the next:

.. code-block:: text

   release 1.0:      effort 3 stands; clock missed by 151 ps; latest path in the scan (u_class.data to u_class.rq_part)
   attempt 1 (L7):   effort 2 stands; missed by 220 ps; cur_state to cur_state
   attempt 3, five:  effort 2 stands; missed by 195 ps; cur_state to park_state

The same lane RTL came out up to 2,000 cells apart in two netlists (21,895,
21,970 and 23,909 a lane in three six-lane netlists of release 1.0's
lane). The scan attempt was therefore also synthesized as a lane
alone at 800, 870, 950 and 1,100 ps, and the mean is given as a control.

Attempt 1: scan and hash
------------------------

=================================  ========  ======  ======  =======  =======
Step                               Commit    Lane    Alone   Engine   Bench
=================================  ========  ======  ======  =======  =======
release 1.0                        396c161   22,388  20,393  115,318  pass
L1, constant registers removed     8b3fb74   20,239  18,254  107,193  pass
L2, size value by a shift          18ce6ed   21,832  18,056  113,838  pass
L4, names matched in stage 1       e3c5fe7   19,983  18,172  106,023  pass
(taken out again)                  592cd9a
L3, line after the LF in the step  cb48668   19,582  18,191  104,180  pass
(taken out again)                  ddfc369
L7, target tables shared           4fd72b0   21,153  17,853  110,626  pass
=================================  ========  ======  ======  =======  =======

L1 removed the 309 registers a lane with a constant input, and a second
round that their removal exposed. It saved about 2,100 cells, because the
kept registers had blocked constant propagation. L2 saved about 200 as a
lane alone, since the state step spends part of the scan's saving. L4 added
46 stage registers and 106 cells, because synthesis already shares the
second stage's byte comparisons, and L3 moved 541 cells from the scan into
the step, which spends them again to hold its loop. Both were taken out. L7
registers the wide target fields once for each target start and saves about
200. The lane and engine columns of L2 and L7 come from the lower effort
level and are not comparable with the others.

After L7 the scan module alone is 9,492 cells: 5,089 in the line-end
tables, 1,939 in the target hash, 834 in the header values and about 1,140
in names, start lines and sizes.

Attempt 2: lane shell
---------------------

Each step was built and measured alone at four lanes, except the six-lane
rows.

=========================================  ========  =====  ======  =======
Step                                       Commit    Lanes  Lane    Engine
=========================================  ========  =====  ======  =======
time in a ring of SLOTS + 3 entries        f4ec296   4      22,495  115,350
time held inverted in every other stage    1ccec3c   4      22,315  114,654
two contexts                               d170da0   4      21,503  111,677
one slot beside the copy register          8c09e3a   4      21,454  111,258
park register as the third context         668f9d7   4      22,069  114,309
write-back register as the park            d550c0d   4      21,886  113,482
beat data held inverted in the slots       b0f44cf   4      21,775  112,427
two contexts and one slot                  60eaca6   6      22,561  166,251
release 1.0's lane                         46fa19f   6      23,907  175,247
=========================================  ========  =====  ======  =======

Two contexts, one slot and the write-back register as the park each fail
the rate run at four lanes on its floor of 32 bytes a cycle on 64
connections (21.33, 25.60 and 25.60), since four lanes have no spare parse
capacity. Every other run passed. The ring lost more in its read
multiplexer than it saved in registers. Holding a register inverted saves
the inverter that the flip-flop's inverting output otherwise needs.

L5 was then carried through the rest of the shell at six lanes, on top of
two contexts and one slot (commits 11a2ae0, f1856bf, e7e53a2, 2f09b27): the
slots, the event FIFO's head, the write-back state, the middle stage's flow
and every other fetch-context stage held inverted. Since the effort level
flips, each step was also built at the lower effort with three seeds, and
the mean lane went from 22,433 to 22,054 cells, with every bench run
unchanged. Holding ``cur_state``, ``park_state``, ``chunk_data`` or the flow
IDs inverted cost cells, because the logic reads both polarities, and was
not kept.

The other units at six lanes were measured on commits 91c86fe (one
write-buffer entry a lane, 110,304 cells at four lanes, every run passing)
and 645e58c (six lanes: distributor 4,284, flow store 5,416, pairing
7,407, other units 25,782).

Attempts 1 and 2 together
-------------------------

Attempts 1 and 2 (two contexts, one slot, inverted slot and time registers)
and the one-entry write buffer were merged (commit 970da55) and
synthesized at six and at five lanes.

=====  ======  =======  ====================================================
Lanes  Lane    Engine   Bench
=====  ======  =======  ====================================================
6      18,014  133,252  every run passes
5      19,477  122,318  the rate run fails its floor on 64 connections
                        (26.68 bytes a cycle); the other runs pass
=====  ======  =======  ====================================================

.. code-block:: text

   six lanes: Lane 18,447 18,060 18,276 17,879 17,672 17,748   registers 2,889
              Total 133,252 cells, 26,133 registers, 18 macros
   five lanes: Lane 19,525 19,056 19,655 19,805 19,346         registers 2,889
              Total 122,318 cells, 22,767 registers, 18 macros

The six-lane bench, with release 1.0's binding, gave the rates below.

.. code-block:: text

   bench_bytes_per_cycle_4=32 _5=32 _6=32 _7=28 _8=32 _9=32 _10=32 _11=32 _12=32
   _16=20.48 _20=32 _64=32 _interleaved=17.87 _six_after_stop=28.85
   _eight_resumed=32 _eight_pairs=24.38 _nine_pairs=27.43

Attempt 3: line-end tables
--------------------------

The line-end tables draw 5,089 of the scan module's 9,492 cells. Trailer
and header lines take at least 2 bytes and a chunk-size line with its data
at least 4, so each hop now reads only the entries that a chain can reach,
the third and fourth hops are taken only at the positions that can need
them, and the entries of position 0, the carried-in line that the step
parses itself, are not kept (measure L8, commit e97921e, on top of
970da55). Sharing one hop structure between trailer and header lines was
tried as well and taken out, since their end results differ and the lane
alone grew by 163 cells.

==========================  ===========  ===========
Figure                      970da55      e97921e
==========================  ===========  ===========
Lane alone (control)        17,494       15,557
Lane, six-lane netlist      18,014       15,832
Scan module alone           9,492        7,451
Engine, six lanes           133,252      120,145
Synthesis estimate          missed by    missed by
                            206 ps       147 ps
==========================  ===========  ===========

Both builds are effort-3 builds, every bench run passed with the rates of
970da55, and the lane alone met its loop at 870 ps with 3.9 ps less to
spare than before (loop slack -3.88 ps against -10.07 ps). The new scan
module was also compared with the old one in simulation on 1.2 million
random chunks, with no difference on any output but the two entries tied
off, and raising each new lower bound by one was caught each time.

L8 was then put on the four-lane build of the measures below, with two
slots and three contexts, and synthesized at five lanes (commit cf0b859,
outline in commit 696708a).

.. code-block:: text

   lane 0 17,169   lane 1 16,739   lane 2 16,646   lane 3 16,953   lane 4 16,451
   distributor 3,762   flow store 4,896   pairing 6,970
   Total 108,203 cells, 24,988 registers, 18 macros   (effort 3; estimate missed by 163 ps)

Every bench run passed, with these rates:

.. code-block:: text

   _4=32 _5=32 _6=24 _7=28 _8=32 _9=32 _10=32 _11=29.33 _12=32 _16=27.31 _20=32 _64=32
   _interleaved=24.95 _six_after_stop=24.25 _eight_resumed=31.75 _eight_pairs=32
   _nine_pairs=32 min_other=32 (B5 and B6) bank_stride=24.38 bank_shared=23.7

Each is at least release 1.0's figure. The five-lane netlist was placed at
an outline from 66% starting utilization, 210.944 x 295.192 um (62,269
um2, 1.3994:1, 66.03%). After placement repair the worst state-loop path
missed by 66.3 ps, where release 1.0's netlist misses by 31.7 ps at the same
stage, and the placed report's worst setup path, from ``scan_en`` into the
flow store's read registers, by 295.4 ps (TNS -82.7 ns, against -194.8 ps
and -61.5 ns). 5% of the period is 43.5 ps.

.. code-block:: text

   [INFO LPN-0116] The worst path runs from g_lane[4].u_lane.cur_state[6] to
   g_lane[4].u_lane.cur_state[1], with slack -66.288. It needs a period of 935.788 of clk.

The same build was taken on through the clock trees, global and detailed
routing and the ECO stage (``make check-route``, 8 threads). It routed with
no overflow and no router DRC marker, and met hold, but missed setup at the
slow corner by 39.7 ps, within the 43.5 ps that is 5% of the period. The
ECO stage swapped no cell to a faster threshold, and SLVT stands at 20.1% of
the logic cells, below the 25% limit, so the state loop has room for the
swaps that closed release 1.0 (run 16).

.. code-block:: text

   Worst slack (ps)     before     after
   setup slow            -39.7     -39.7
   hold  slow              8.8      17.9
   setup fast            177.5     177.1
   hold  fast              1.6      10.1
   eco: 0 SLVT cells took their LVT twin, SLVT 20.1% of 139498 logic cells
   check_route: FAIL (route_setup)

Four lanes with the measures
----------------------------

The measures that keep the lane's cycle behaviour (L1, L2, L7, the
inverted slot and time registers of L5) and one write-buffer entry a lane
were also built at four lanes (commit 07c3fa2). The engine came to 100,269
cells (lanes 19,041 to 20,216), and ``signoff run --only
lock,design,bench,coverage,mutants`` passed on it: every bench run with
release 1.0's rates, coverage, and both mutant bars, with mutant 24 again
the survivor reported. At the outline from 66% starting utilization
(206.84 x 289.522 um, 65.98%) the clock tree stage showed -20.1 ps setup at
the slow corner, and global route stopped on 2 tracks of overflow, in two
gcells of the logic band. That layout was not pursued further here.

.. code-block:: text

   FLOW-040 100269 cells, 21258 of them registers; the clock of 870 ps is missed by 197 ps
   setup_wns_slow_ps -20.1   hold_wns_fast_ps 9.9
   grt: 2 tracks of overflow after global route

Result
------

The best lane, 15,832 cells at six lanes, misses the 14,870 that six lanes
need by about 960, and the six-lane engine exceeds the size limit of
120,000 by 145 cells. Five lanes come to 108,203 cells, within 115,000, and
pass every bench run at rates no lower than release 1.0's, so five is the
count that the size limit allows. Their placement misses the state loop by
66.3 ps and their routed layout by 39.7 ps, within 5% of the period, so the
five-lane design needs the state loop closed before it can replace release
1.0, which stays the released design meanwhile. The rate rows stay open with release 1.0's
figures and are goals of the sign-off configuration (``signoff/pending``).

The lane probe's contexts-full sections of the onebank run do not reach
their state at six lanes (commit 645e58c), so ``make lane-probe`` would fail
on a six-lane design until the vectors gain sections for it. It was not run
at five lanes.

Not run
-------

Only the four-lane and five-lane builds were placed, both with two slots,
so the timing of the single slot's path from the event FIFO's full flag to
the slot's write enable is not known. Coverage and mutants ran on the
four-lane build only. Coverage, mutants and the equivalence run were not run on the
attempts. An equivalence proof of the L1 lane against release 1.0's was
inconclusive, since the re-encoded registers found no partners.
