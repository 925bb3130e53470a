.. ============================================================================
.. design_review.rst : plan review findings and their cover
.. ============================================================================

==========================
Talc-HPE Plan Review
==========================

1. Findings
===========

The plan was reviewed twice by readers who had only the requirements and the
plan, and who worked concrete cases through it. The findings below are kept
with their failing case, severity, the fix now in the specification or plan,
and the bench run or flow run that covers each. Bench runs are named by their
plusargs (Talc-HPE Interface Specification and the bench in tb/).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Segment-ordered ingress (46 beats of one flow, then 46 of the next)
       stalls behind one lane at about 8 bytes a cycle.
     - high
     - The ingress interleaving under which the full rate holds is stated
       (Interface Specification, section 3.2). Longer runs are taken at 8
       bytes a cycle with ``in_ready`` low.
     - ``test=segments``, rate reported and records checked
   * - R2
     - Minimum-size exchanges give 1.52 events and 0.76 pairs a cycle. One
       event path fills the lane FIFOs, and one histogram bank cannot also
       serve readout.
     - high
     - Separate request and response event paths, each with three wait
       entries and two takes a cycle, and order rules for events of one
       connection (Implementation Plan, section 2.3). Request slots of one
       connection in four banks. Histogram bank by ``bucket[1:0] ^ bin[1:0]``,
       an open word per bank, and a readout slot that enters beside a record.
     - ``test=ahb``, minimum-size exchanges on one template with readout;
       ``test=export``, five templates; ``test=order`` and the drops section
       on one request queue bank for the order rules
   * - R3
     - Four write-backs to one bank delay a read past the 5-cycle limit.
     - high
     - Reads win the bank, one fetch starts a cycle at most, write-backs wait
       in a searched buffer with one entry for each lane.
     - ``test=onebank`` with the round-trip assertion in the flow state store
   * - R4
     - Drops on both sides of a drained queue and a dropped HEAD lose the
       response framing.
     - high
     - Drop every request from the first drop until the queue and the
       dropped count are both empty. The dropped count and the unpaired mark
       live in the pairing summary (14 bits).
     - ``test=drops``
   * - R5
     - A short Content-Length body ends before the decimal length is
       converted.
     - medium
     - The conversion latency is stated, and a body that ends within it is
       found from the BCD digits.
     - ``test=protocol``, Content-Length sweep at every byte position
   * - R6
     - The kit's SRAM model ORs writes, so the clearing sweep, counters and
       FIFO reuse go wrong, and the histogram was not cleared.
     - medium
     - The project's own macro model overwrites and is named to sign-off.
       The sweep clears HG0 to HG3 with FS0 to FS3.
     - ``test=export`` (over 512 records), histogram counts from zero after
       each reset in ``test=resets``, four-state reset simulation
   * - R7
     - A core reset during an acknowledged AHB read returns OKAY with reset
       data.
     - medium
     - The core side clears its acknowledge and read data only when it sees
       the request low. An unanswered request ends with ERROR.
     - ``test=resets``, ``rst_n`` in each core cycle of a read crossing
   * - R8
     - A clock gate closed in reset keeps synchronous resets from its
       registers, so ``out_valid`` can leave reset as 1.
     - medium
     - Every gate's enable is forced on during its domain's reset.
     - four-state reset simulation of the control outputs
   * - R9
     - The buffer allowance was half of what hold, scan and fan-out need.
     - medium
     - 14% growth is budgeted, and ``LANES`` is set on the synthesized count
       with that growth.
     - first synthesis and placement records in runs/
   * - R10
     - A grid capped at a quarter of M6 and M7 everywhere drops 3.4% over a
       macro row fed only at strap ends.
     - medium
     - The grid takes more of M6 and M7 over the macro rows, where M7 has
       three strap pairs in 4.9 um that run from the die edge to the band
       (61.3% of M7 at run 06's 18.4%, measured along the south row). The
       quarter cap stands over the logic band (M7 24.8%, M6 22.5%).
     - sign-off IR check (run 06: 7.26% under the strap-end feed; runs 12
       and 13: 2.69% VDD and 2.72% VSS on the routed grid of run 11, under
       3%, and PASS in run 13);
       the grid's track use by region is reported by the power grid stage
   * - S1
     - With every lane busy, a lane can keep two of four connections, which
       then alternate in it for good at 16 bytes a cycle.
     - high
     - A beat of a connection whose lane has its slots full with beats of
       more than one connection waits, and the lane is asked to write that
       connection back. The beat then goes to the best lane (Interface
       Specification, section 9.1).
     - ``test=rate``, four connections starting from mixed traffic
   * - S2
     - With no metal above M7, the chip reaches the M7 straps only where they
       cross the north and south edges, but the IR check fed them along
       their length.
     - high
     - The IR check is fed at the strap ends on the north and south edges,
       and the grid is sized for 3% under that feed.
     - sign-off IR check fed at the strap ends (run 06: 7.26%, open)
   * - S3
     - The summary could not tell dropped requests older than the queue from
       younger ones, so a response could pair with the wrong request.
     - high
     - Drops continue until the queue and the dropped count are both empty,
       so dropped requests are always the youngest.
     - ``test=drops``
   * - S4
     - A lane could fetch the state of a connection that it had just parsed
       itself, before its own write-back, and lose that beat's parse.
     - high
     - A lane continues a connection that it holds from its own copy of the
       state and never fetches it. A beat of a connection that a lane is
       writing back waits until the state has entered the flow state store.
     - ``test=rate`` mixed traffic, ``test=onebank``, and the lane's
       assertions that a connection is held in one place
   * - S5
     - Sixty-four connections with IDs in steps of 4 all use one flow state
       bank and halve the rate.
     - high
     - The bank is the XOR of the flow ID's bit pairs, and the per-bank limit
       is stated at the ingress interface.
     - ``test=rate`` on 64 strided connections
   * - S6
     - A dropped HEAD behind four queued requests stopped the response
       direction at once and lost those four pairs.
     - medium
     - The unpaired mark stops queueing at once, but stops response parsing
       only when no request is outstanding.
     - ``test=drops``, dropped HEAD behind four queued requests

The lane binding change of the Interface Specification, section 9.1 (the
spare lane and the ask-back that depends on it), was reviewed by a reader who
had no part in it, working concrete cases through it. The streams below use
the connections 0x044, 0x040, 0x04C, 0x048, 0x050, 0x054, 0x058 and 0x05C in
that order, with exchanges from the vector generator. They were run on the
bench, outside its list of runs, with the rate measured over the phase named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Fifteen rounds of the eight connections in turn bind two to a lane.
       Then 0x040 and 0x054, both on lane 1, stop. The other six in turn run
       at 14.02 bytes a cycle over 80 rounds, against 24 stated and 24.14
       for the same six from reset. When all eight resume, they run at 15.24
       over 40 rounds, against 32 stated. The first ask-back is a good one
       (0x058 to the spare lane 1), but its wait holds the ingress for about
       12 cycles, so every lane turns spare. A lane that then holds one busy
       connection is never full and never sent a new one, so it stays spare,
       and every later beat that finds a full, mixed lane is held for another
       ask-back (227 in the run, with no sign of settling).
     - medium
     - Proposed: the quiet count is held at zero while an ask-back waits, so
       that the wait cannot make a lane spare. On a copy of the distributor
       this gave 23.91 and 31.12 for the case, 32.00 for B2, the same figures
       as the change on 4 to 12, 16, 20 and 64 connections in turn, 21.07
       instead of 19.68 on random interleavings, and the 12 bench runs
       passed. Nine connections in bursts of two gave 10.45 instead of
       14.29, which is not a stated rate. Fixed in 0976893. With 10f87a3 on
       top the case runs at 23.91 and 31.12 (3 ask-backs) and nine in
       bursts of two at 24.00.
     - ``test=rate``, figures ``six_after_stop`` and ``eight_resumed``
       (reported, no floor)
   * - B2
     - The eight connections in turn, two beats each (0x044, 0x044, 0x040,
       0x040 and so on), which meets both conditions of the Interface
       Specification, section 3.2, run at 21.22 bytes a cycle over 56
       rounds, against 32 stated and 32.00 before the change. Start-up
       leaves lane 0 with three connections and lane 3 with one. The
       ask-back that lane 3 allows sends 0x044 to lane 1, which turned spare
       during the wait and holds two, because rule 3 takes the lowest
       numbered spare lane. Lane 1 then holds three, and such moves go on
       for about 1,200 cycles (41 ask-backs) before the lanes settle at two
       connections each.
     - medium
     - As B1. Rule 3 could also take, for an asked-back connection, the
       spare lane that allowed the ask-back. Fixed in 0976893, and 10f87a3
       narrows rule 3 as proposed. The case runs at 32.00 on both.
     - ``test=rate``, figures ``eight_pairs`` and ``nine_pairs`` (reported,
       no floor)
   * - B3
     - The Interface Specification, section 9.1, makes a lane spare from
       the fourth cycle in a row without a beat. The distributor raises the flag in the fifth: in B1,
       lane 1 holds no beat for four cycles once its pair has stopped, and
       is first spare in the cycle after them. A cycle in which a beat is
       sent to the lane also restarts the count, which the text does not say.
     - low
     - The text is to say that a lane is spare after four cycles in a row in
       which it holds no beat and is sent none. Fixed in 7be4b3f, which
       states the quiet count and the flag as the distributor has them.
     - Not covered. An assertion on the quiet count is proposed.
   * - B4
     - The Interface Specification, section 9.1, says that a spare lane
       holds at least two busy connections fewer than the full lane. In B1 an ask-back for 0x048 was raised with
       lane 2 spare holding one busy connection against two in the full lane
       3, and in B2 a move went from a lane with three busy connections to
       one with two. Section 3.2 also says that lanes keep their connections
       for 5 to 11 in turn, which B1 shows to hold only from reset.
     - low
     - Both statements are to be restated once the distributor is fixed,
       with the rate after a change in the set of active connections. Section
       9.1 is restated in 7be4b3f and now gives the ask-back condition as the
       distributor has it. Section 3.2 still describes the moves loosely
       (B7).
     - Not covered
   * - B5
     - Thirteen connections (0x040 to 0x070, stride 4) in bursts of two
       beats, in turn for 60 rounds, meet both conditions of the Interface
       Specification, section 3.2, and run at 13.46 bytes a cycle with 66
       ask-backs, 50 of them by the escape for a lane that holds four. The
       same connections in turn give 22.96. Each such move goes to a lane
       that holds three, which then holds four and asks in its turn. At
       cycles 453 and 485 lane 0, holding four, sends 0x04C and then 0x06C to
       lane 2, which holds three, and at cycle 546 lane 1, now holding four,
       sends 0x05C to lane 2 again. With the escape removed on a copy of the
       distributor
       the stream gives 18.34 (12 ask-backs), and 14 and 15 connections in
       bursts of two give 17.30 and 18.64 against 14.62 and 16.74. Random
       IDs give the same figures. The escape does help 17 in bursts of two
       (21.81 against 18.29) and 13 in turn (22.96 against 21.58), and the
       frozen design gives 10.50 on the 13 in bursts, so this is no
       regression against it.
     - medium
     - Proposed: weigh lanes by beats, not by held connections. Count the
       beats sent to each lane over a window of about 32 beats, and ask back
       only when the spare lane's count plus the moved connection's count is
       below the full lane's count. A move then never makes the spare lane
       the busiest, the stale contexts no longer count, and both escapes can
       go. Not tried on these streams.
     - Not covered. A ``test=rate`` section of 13 connections in bursts of
       two is proposed.
   * - B6
     - Five connections (0x044, 0x040, 0x050, 0x04C, 0x048) run 12 rounds in
       turn, which binds 0x044 and 0x048 to lane 0 and one connection to
       each other lane. Then 0x04C slows to one beat in nine (0x044, 0x040,
       0x050, 0x048, twice, then 0x04C), which meets both conditions of
       section 3.2. Lane 0 sets the rate at 4 beats in 16 cycles, 18 bytes a
       cycle, and the stream runs at 17.96 over 22 rounds with no ask-back.
       Lane 3 is spare throughout, has room and holds only 0x04C, but it
       holds one connection fewer than lane 0, not two, and its count never
       reaches 15 because 0x04C beats about every 16 cycles. With 0x048
       moved to lane 3 no lane takes more than 3 beats of 9, which gives
       24.00. The two busy connections therefore share lane
       0 for good while another lane has room for one of them. 0976893 alone
       gives 22.84 to 23.09 on the same stream, and the frozen design 11.24
       to 16.95. The same holds with 0x040 or 0x050 as the slow connection,
       and with random IDs.
     - medium
     - The proposal of B5 covers this case: lane 0 takes 4 beats a round and
       lane 3 takes 1, so the move (1 + 2 below 4) is asked, and a move back
       (2 + 2 against 3) is not.
     - Not covered. A ``test=rate`` section with one slowing connection is
       proposed.
   * - B7
     - The Interface Specification, section 3.2, says that a move is made
       only towards a spare lane that holds fewer connections, and that the
       lanes reach the even assignment again after the set of active
       connections changes. Section 9.1 and the distributor allow a move to
       a lane quiet for 15 cycles whatever it holds. In B5, at cycle 1738,
       0x040 moves from lane 0 to lane 2 while each lane holds three. By
       cycle 1796 it is back on lane 0, which then holds four, and it is
       asked back again, to lane 3. In B6 a spare lane holds fewer
       connections and no move is made, with the set of connections
       unchanged and only their rates changed.
     - low
     - Section 3.2 is to refer to the ask-back condition of section 9.1
       instead of restating it, and to say that the even assignment is
       reached only where a spare lane holds two connections fewer or has
       been quiet for 15 cycles. Section 3.2 now refers to section 9.1 and
       states the cases of B5 and B6 with their figures (a1307f6).
     - Not covered

The closure of the design found the two faults below. They are kept in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Round-robin streams of full beats on 5, 6, 7, 9, 10, 11 and 16
       connections ran at 11.43, 15.36, 20.10, 16.94, 19.16, 22.67 and 25.60
       bytes a cycle (run 08), below the 32 that the requirements ask of four
       or more flows and below the 20, 24, 28, 24, 26.7, 29.3 and 32 of a
       fixed, balanced assignment of connections to lanes. The distributor
       asked a full lane back for a connection whenever a beat found it
       full and mixed, so connections moved between equally busy lanes and
       each move held the ingress for the state's round trip.
     - high
     - The ask-back is made only toward a spare lane that holds two
       connections fewer, or has been quiet for 15 cycles, and the waiting
       beat goes to that lane (Interface Specification, section 9.1, run
       16). Streams of 5 to 11 connections in turn now run at the fixed
       assignment's rate. Four lanes have no spare parse capacity, so every
       count that does not divide evenly stays below 32, and sixteen stays
       at 25.60. These misses stand in the open list with their figures.
     - ``test=rate``, figures for 4 to 12, 16, 20 and 64 connections in
       turn and a random interleaving of 4 to 16 (reported, no floor), and
       the floors on 8, 64 and four after mixed traffic
   * - C2
     - A histogram clock gate held open (mutant 106, ``rec_valid`` stuck at 1
       in the histogram unit) passed every bench run, although the
       requirements ask for clock gating throughout.
     - medium
     - The Interface Specification, section 13, states when the histogram's
       clock runs, and the bench reads a counter after idle gaps of
       different lengths. The histogram's slot counter advances only while
       its clock runs, so with the gate held open the wait states of the
       read change with the gap, and the bench fails.
     - ``test=ahb``, counter reads after idle gaps of 1 to 6 grid points;
       mutant 106 caught (run 15)

2. Release 1.1
==============

2.1 Findings from release 1.0
-----------------------------

Reading release 1.0 gave the three findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A lane synthesizes to about 22,300 cells against the 9,000 planned,
       so only four lanes fit the size limit, and four lanes have no parse
       capacity to spare. Counts of connections that do not divide evenly
       among four lanes run at 20.00 to 29.33 bytes a cycle, 25.60 on 16.
     - high
     - The size report by function (Implementation Plan, section 2.2) shows
       the scan stages and hash at 13,200 cells, 309 constant registers a
       lane and one inverter for most registers. The measures L1 to L7 of
       section 2.1 and L8 were tried in three attempts, which reached
       15,832 cells a lane at six lanes (run 22) against the 14,870 needed,
       and 108,203 cells for five lanes, whose bench passes at rates no
       lower than release 1.0's. Five lanes are not yet in the design,
       since their routed state loop misses setup by 39.7 ps, and the rate
       rows stay open.
     - ``make size-report`` on each attempt's netlist (section 2.2);
       ``test=rate``
   * - F2
     - Pins were placed in netlist order, so buses were split
       (``htrans[0]`` apart from ``htrans[1]``, ``scan_in`` out of index
       order), and the plan's pin table gave 328 west and 89 north pins
       where the DEF had 327 and 92.
     - low
     - Every edge's ports are placed from an ordered list, each bus
       contiguous from bit 0 (commit e48798b). The plan's pin table takes
       its counts from the pins stage DEF.
     - ``make check-pins`` and its self-test, in CI (run 21)
   * - F3
     - The resets run stops in the four-state simulator in the section
       'core reset across a read' (``in_ready`` reported 358 cycles after
       the release) while it passes in sign-off's simulator.
     - low
     - A race in the locked bench: its release monitor reads a cycle number
       that another process writes in the same time step, and the
       simulators may order the two either way (IEEE 1800-2017, section
       4.7). ``in_ready`` rises at the same edge after every release in
       both simulators. The bench is locked, so the race is listed.
     - ``tests/probes/talc_release_probe.sv`` (run 21); the resets run in
       sign-off's simulator

2.2 Plan review
---------------

The lane plan for six lanes was reviewed before any RTL change, by a reader
who had no part in it and who worked the commonest cases first with a cycle
model of the binding rules (release 1.0's stage counts, full beats only, and
the release 1.0 rates reproduced except on 16 connections, 28.44 against
25.60). The model is not part of the project, and its figures are not bench
runs. The plan of section 2.1 now holds the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A move on any beat that finds its lane without room chains from lane
       to lane, since the first fetch leaves a fully loaded lane behind and
       the lag never clears: 12.80 bytes a cycle on 4 connections in turn,
       15.05 on 8, 18.02 on 9, 22.40 on 13, against 32.00 without moves.
     - high
     - A beat waits for its own lane unless that lane took more than 8 of
       the last 32 beats and the new lane stays at 8 or fewer (rule 3). The
       model then gives 32.00 on 4 to 6, 8 to 13 and 16 to 18.
     - ``test=rate``, figures on 4 to 12, 16 and 20 connections in turn;
       not built
   * - D2
     - A move holds the ingress: the moved beat takes the new lane's copy
       register for 8 to 21 cycles. Seven connections in turn run at 12.96
       with moves and 28.01 without.
     - high
     - The plan says that a move holds the ingress for up to about 20
       cycles, and lists seven connections at 28.01 as a miss, since only a
       path from lane to lane, which the plan does not include, would
       recover it.
     - ``test=rate``, ``bytes_per_cycle_7``; open
   * - D3
     - From 19 connections in turn every lane's two contexts are taken and
       nothing is written back except on a move, so the ingress stops.
     - high
     - Rule 4 may pick a lane with both contexts taken, whose least recently
       parsed context is written back from the send on. The model gives
       29.44 to 30.95 on 19 to 24 and 32.00 on 64.
     - ``test=rate``, ``bytes_per_cycle_20`` and ``_64``; not built
   * - D4
     - Rule 1 sends a beat to a lane that is writing the connection back,
       and a fetch made before the write reaches the buffer reads a stale
       word.
     - high
     - Rule 2 of release 1.0 is kept: the beat waits until the state has
       entered the flow state store.
     - ``test=onebank``, the lane's one-place assertions; not built
   * - D5
     - The estimate of 14,470 cells a lane counted four-lane figures,
       claimed more inverters than stand beside the lane's flip-flops
       (1,741 in lane 0), and left out the 1,300 cells a lane more that six
       lanes synthesize to. The bound is about 16,000 a lane at four lanes.
     - high
     - The estimate is restated from measured figures and counted inverters
       (about 17,640 at four lanes, 18,900 at six), and six lanes are built
       only when a six-lane netlist shows at most 14,850 a lane.
     - ``make size-report`` on six-lane netlists (section 2.2)
   * - D6
     - The fallback to five lanes has no binding or rates. With a fixed
       assignment five lanes give 24.0, 28.0 and 29.3 on 6, 7 and 11
       connections in turn.
     - medium
     - Five lanes of the third attempt come to 108,203 cells and were run
       on the bench with release 1.0's binding: 24.00, 28.00 and 29.33 on
       6, 7 and 11 connections in turn, as the fixed assignment gives, and
       32.00 on 5, 8 to 10 and 12 (run 22). A five-lane binding with moves
       is not derived.
     - ``test=rate`` at the built ``LANES``
   * - D7
     - L2 and L3 put a nibble shift, an adder and a 9-entry read in series on
       the state loop, release 1.0's worst path.
     - high
     - L3 is not kept. L2 is to be shown at placement before it is kept.
     - func placement at the slow corner; not run
   * - D8
     - One beat slot leaves eight connections in bursts of two at 25.72
       bytes a cycle (release 1.0: 32.00), and thirteen at 26.04.
     - medium
     - Two slots are kept. The model gives 32.00 and 30.65.
     - ``test=rate``, ``bytes_per_cycle_eight_pairs`` and the B5 section
   * - D9
     - A move's wait is 16 to 21 cycles, not at most 14, and the move's
       fetch shares the store's one fetch a cycle with fresh fetches.
     - medium
     - Fresh fetches have priority, and the wait is restated.
     - the flow store's fetch bound assertion; not built
   * - D10
     - After two of eight connections stop, idle lanes ranked by held
       connections tie a lane with a busy connection with one holding a
       stopped one: 19.53, and 15.81 when the eight resume.
     - medium
     - Lanes are ranked by the beats that they took among the last 32. The
       model gives 26.26 to 29.98.
     - ``test=rate``, ``bytes_per_cycle_six_after_stop`` and
       ``_eight_resumed``
   * - D11
     - A move can ask for the connection that an idle lane parses while both
       of its contexts are taken, and the plan did not say how it is
       written back.
     - low
     - The park register can be written back directly.
     - lane probe section; not built
   * - D12
     - The plan's table gave the busiest lane as "4, 5 or 6 of 6", and the
       Interface Specification, sections 3.2 and 9.1, still describes four
       lanes and ask-backs.
     - low
     - The table is corrected. The Interface Specification keeps describing
       the built design, release 1.0's, while ``LANES`` stays 4.
     - not applicable

2.3 Review of the rate and reset mends
--------------------------------------

The mends of run 25 (two pairing halves, histogram bank queues, the lane
binding of fresh and old connections, and the core reset's two more stages)
were reviewed by a reader who had no part in them and who had the
requirements, the plan and the specification. The reader worked cases
through the documents and checked some with unit benches of the pairing
and histogram units, which are not part of the project. The documents now
hold the fixes below, and no RTL was changed for them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Connections 0x000, 0x100, 0x200 and 0x300 meet both stream
       conditions of section 3.2 but all fall in pairing half 0. Under
       dense exchanges that half needs three bank accesses a cycle on four
       single-port banks and passes 74% of the events.
     - medium
     - Run 27 puts slot bit 0 into bank bit 2, so the slots of every
       connection alternate between the halves and the condition is gone
       from section 3.2.
     - onebank sections 'dense exchanges, halves 4/0', '... 8/0' and
       '... 2/6' (floor 32)
   * - M2
     - Four templates whose records take four words of one histogram bank
       in strict turn are counted at 0.50 records a cycle.
     - low
     - Section 3.2 states the condition (no more than two words of one
       bank in turn) and the figure.
     - unit bench of the review only
   * - M3
     - At one record a cycle each counter access costs a record cycle,
       where the plan said that readout never costs one.
     - low
     - Plan 2.4 and Interface Specification 8 say so.
     - not applicable
   * - M4
     - A read in wait states when ``hresetn`` falls ends with HREADYOUT
       high and the previous read's data.
     - low
     - Section 11.3 states that such read data is undefined, since AHB-Lite
       resets the master with the slave.
     - not applicable
   * - M5
     - The STATUS derivation of section 11.1 left out the crossing delay.
     - low
     - Restated with one core period of crossing: the flag is seen low at
       most 8.5 ns after the fall, within the 10.4 ns of the minimum reset.
     - ``test=resets`` at the minimum length (zero-delay crossing)
   * - M6
     - Section 9.1 read literally let a connection held only in the parse
       register count as recent and keep the lane's clock stopped.
     - low
     - Reworded to cover the parse register, as the RTL does.
     - ``test=rate``, nine connections after ten
   * - M7
     - Run 25 was cited before its record existed.
     - low
     - The record and its row in the run table are written.
     - not applicable
   * - M8
     - The plan's outline and cell figures predated the mended netlist.
     - low
     - Sections 2.2 and 5.1 give the netlist and outline of run 25.
     - not applicable

2.4 Review of the pairing halves by slot and the run ask-back
-------------------------------------------------------------

The changes of run 27 (bank bit 2 from slot bit 0 with the behind mark
that keeps a connection's records in order, the eight-entry record FIFO,
and the ask-back toward a lane with one connection fewer on the fourth beat
in a row) were reviewed by a reader who had no part in them and who had
the requirements, the plan and the specification. The reader worked the
cases through the documents and checked them with benches of the review's
own on the RTL, which are not part of the project: a unit bench of the
pairing unit that checks every connection's record order and content (18
runs of 200,000 cycles with word-sharing connections, four outstanding
requests and back-pressure on the records), and the project's bench with
streams of the review. The order rules, the behind mark and the bank map
held, and no ask-back was repeated in a measured window.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight connections in pairs after four others with a quiet gap of 0
       to 150 cycles run at 28.44, and other pair sets after earlier
       traffic at 28.44 to 30.81 (15 of 40), where section 3.2 said that
       the rates hold whatever came before.
     - medium
     - Mended in run 29 by the watched move of section 9.1, which moves
       one of the crowded connections into a lane that keeps a gap at its
       place (32.00).
     - random section 'rate eight in pairs, no gap' (floor 32)
   * - R2
     - Twelve connections in bursts of two beats run at 30.72 from a
       reset, one wait a round, on every set tried.
     - medium
     - Mended in run 29 by the watched move (32.00).
     - random section 'rate 12 in pairs' (floor 32)
   * - R3
     - A one-fewer ask-back in the warm-up of a pair stream after earlier
       traffic left a worse placement (28.44 against 30.12).
     - medium
     - Section 3.2 and plan 2.2 say that such a move can leave that
       placement.
     - review bench only
   * - R4
     - Dense exchanges on two of 30 random sets of twelve connections run
       at 30.72 and 31.34 with every record on one counter, so the
       histogram is not the limit. The previous pairing unit gave 30.72 and
       25.59.
     - medium
     - Run 29: a waiting s1 event no longer stops its path, and the record
       FIFO holds 16 entries, which carry a burst of response beats through
       the request beats of up to fifteen connections. The review's sets
       were not run again.
     - drops and workload sections 'dense exchanges, set 1' to 'set 4'
       (floor 32)
   * - R5
     - Section 3.2 cited section 8 for the histogram bank queues, which
       section 8 does not describe.
     - low
     - Section 3.2 names the queue of three items.
     - not applicable
   * - R6
     - The table's ID sets were named loosely ("0x242 to 0x257", "one
       half"), and no connection lies in one half any more.
     - low
     - The table lists the IDs and names the parity that they share.
     - not applicable
   * - R7
     - The plan's memory table still gave the bank of run 25.
     - low
     - It refers to section 9.3 of the specification.
     - not applicable
   * - R8
     - The plan did not say when the behind mark ends; a waiting entry
       keeps it until it reaches s1.
     - low
     - The plan's order table says so.
     - not applicable
   * - R9
     - The plan spoke of four beats over six cycles where the RTL counts
       consecutive beats sent.
     - low
     - Reworded as four of six consecutive beats.
     - not applicable
