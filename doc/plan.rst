.. ============================================================================
.. plan.rst : Talc-HPE implementation plan and floorplan
.. ============================================================================

=================================
Talc-HPE Implementation Plan
=================================

1. Design
=========

Talc-HPE is one HTTP/1.1 transaction pairing engine of the application
performance probe. It is built flat, as one level named ``talc_hpe``, on ASAP7
with routing and supplies on M1 to M7 only, at 1.15 GHz. What is seen at its
ports and registers is given in the Talc-HPE Interface Specification. This
plan gives the units, memories, clocking, floorplan, power grid and timing
budget, and derives the main sizes and margins.

2. Units
========

A beat enters the ingress register at the west edge. The segment distributor
sends it to the lane that holds its connection, or picks a lane for it. A
lane fetches the connection's 128-bit state from the flow state store, lexes
the beat 8 bytes a cycle, and keeps the state of up to three connections,
writing one back when it needs the room. Request and response events go to
the pairing unit, which queues requests in SRAM and pairs each final
response with the oldest request. The record goes to the histogram unit and
to the record export FIFO.

The units are listed below with the synthesized cells of one copy, in which
a macro counts as one cell. Release 1.0 is measured in its netlist at four
lanes (``make size-report``). The six-lane column gives the other units as
measured in a six-lane netlist with one write-buffer entry a lane (section
2.2) and the lane as estimated in section 2.1. The original estimate of
9,000 cells a lane is kept for reference.

==============================  =====================  ==============  ========  ===========  ===========
Unit                            Module                 Memories        Original  Release 1.0  Six lanes
==============================  =====================  ==============  ========  ===========  ===========
Ingress and distributor         ``talc_distributor``   none            4,000     3,250        4,284
Parser lane                     ``talc_lane``          none            9,000     22,388       18,900
Flow state store                ``talc_flow_store``    FS0 to FS3      5,000     7,142        5,416
Pairing unit                    ``talc_pairing``       RQ0 to RQ7      5,000     6,751        7,407
Histogram unit                  ``talc_histogram``     HG0 to HG3      3,500     5,668        5,668
Record export FIFO              ``talc_export``        EX0, EX1        1,500     1,390        1,398
AHB slave, registers, crossing  ``talc_ahb``           none            3,000     1,542        1,584
Reset synchronizers, top        ``talc_hpe``           none            none      24           25
Total                                                                  76,000    115,318      139,182
==============================  =====================  ==============  ========  ===========  ===========

The totals hold four copies of the lane in release 1.0 and six in the other
columns.
Every SRAM, clock gate and synchronizer stands behind a wrapper
(``talc_sram_256x128``, ``talc_sram_256x64``, ``talc_clock_gate``,
``talc_sync``, ``talc_reset_sync``).

2.1 Parser lane
---------------

A lane holds three beats, the state of the connection that it parses,
three contexts of 128 bits (two in the plan for release 1.1, measure L6),
each tagged with its flow ID, and a park register. The
lane's copy register in the distributor holds a beat until one of the
lane's two slots takes it. The state of a connection that no context holds
is fetched from the arrival of its beat in the copy register, within 5
cycles, so the fetch runs while the beat ahead is parsed. At a turn the
state that the lane leaves goes to the park register, and from there to the
context that the new connection frees or to the flow state store. A
connection whose next beat arrives while the lane still holds it needs no
fetch and no write-back, so a lane keeps the one it parses and one in each
context without writing any back.

The step's result reaches ``cur_state`` through two multiplexers, since the
state step is the lane's longest loop, and the park register keeps it off
the contexts' input multiplexers.

Each chunk of 8 bytes passes three registers. The first holds the raw
bytes. The next two stages scan the bytes without the parse state: for each
byte position and each kind of line that can start there (message start,
header, chunk size, the line after chunk data, trailer) they find where
parsing ends up, and they match header names, versions, digits and
hexadecimal digits at every offset that a line carried in from the previous
chunk can have. The state step then resolves only that carried-in line,
picks the body at an end of headers, and looks up the state at the end of
the chunk from the tables. Start lines are at least 13 bytes and the two
recognised header names at least 15, so an event or a wide value (hash,
length, status) can only come from the carried-in line. Body counts are
decremented with borrow lookahead, and the status code and the bucket are
formed on the event FIFO's path, outside the state loop. No conversion of
the Content-Length is needed, since the body count stays in BCD and each
body end is found from its digits.

Release 1.1 keeps this structure and its latencies, and makes the lane
smaller by the measures below, whose causes section 2.2 gives.

====  =========================================================================
Item  Measure
====  =========================================================================
L1    Only table bits that can change are registered. A chunk-size line that
      starts at position ``x`` holds at most ``8 - x`` digits of the chunk, and
      some table entries are reached from no position, so 309 registers a
      lane held constants.
L2    A size line that starts in the chunk takes its value from the
      registered nibbles by a shift in the step, in place of nine registered
      values of 32 bits.
L3    The table read after a chunk-size line (the data end a given number of
      bytes after the first LF) is read in the step, in place of eight
      registered reads of the data-end table.
L4    The header-name matches of a carried-in line are formed in the first
      stage and registered, so the second stage does not classify the bytes
      again.
L5    A register whose true value is read holds its complement where that
      saves the inverter on the flip-flop's output. ASAP7's flip-flop has
      only an inverting output, and synthesis keeps register polarity so
      that sign-off pairs the registers.
L6    Two contexts beside the park register, in place of three. With six
      lanes a lane keeps three connections up to 18 in turn (section 2.1,
      lane binding).
L7    The request target tables of the eight start positions share their
      segment logic.
L8    The line-end tables are resolved only where the step reads them. Trailer
      and header lines take at least 2 bytes and a chunk-size line with its
      data at least 4, so a hop reads only the entries that a chain can reach,
      the third and fourth hops are taken only at the positions that can need
      them, and the entries of position 0, which is the carried-in line that
      the step parses itself, are not kept.
====  =========================================================================

The estimate by function is listed below against release 1.0 (run 17, mean
of the four lanes). L1, L2 and L6 were each built and synthesized at four
lanes, and their figures are measured. L5 can remove at most the inverters
that stand beside the lane's flip-flops, counted in a netlist of release
1.0 (1,741 in lane 0), so its row gives that bound. L3 and L4 were built
and gave no saving (section 2.2), and they are not counted.

===========  ===========  ========  ===============  =========================
Function     Release 1.0  Measures  Estimate         Basis
===========  ===========  ========  ===============  =========================
Beat slots   1,669        L5        1,360            L5 on the slots measured
Contexts     2,924        L6, L5    1,800            L6 measured 2,150, less
                                                     346 inverters
Scan stages  10,322       L1, L2,   7,560            L1 and L2 measured
                          L5                         8,220, less 665 inverters
Hash         2,863        L1, L7,   2,450            L1 and L7 measured 2,490
                          L5
State step   3,482        L2        3,480            L2 adds a shift
Event FIFO   1,056        L5        920              less 134 inverters
Rest         73                     70
Lane         22,388                 17,640
===========  ===========  ========  ===============  =========================

The same lane synthesizes to about 1,300 cells more at six lanes than at
four, and identical RTL has come out up to 2,000 cells apart in two
netlists, so the estimate at six lanes is about 18,900 a lane. That misses
the 14,500 that six lanes within 115,000 cells need (14,870 with the other
units as measured at six lanes) by about 4,000. L8 was found after this
estimate, at the line-end tables that draw most of the scan's cells, and
the six-lane netlist with it measured 15,832 cells a lane (section 2.2),
still about 960 above that need.

L2 puts a nibble shift ahead of the size value in the state loop, which was
release 1.0's worst path (run 09, -0.3 ps at placement, closed by the
threshold recovery of run 16 at an SLVT share of 23.0%). It must be shown
at placement before it is kept.

Each direction's 57-bit context in the flow state word is laid out as below.
Bit positions count from the start of the context (bit 0 of the word for the
request direction, bit 57 for the response direction). A context of zeros is
the start of a fresh message.

==========================  ========  =========================================
Phases                      Bits      Field
==========================  ========  =========================================
all                         4:0       phase (0 message start, 1 method, 2
                                      target path, 3 query, 4 request version,
                                      5 status line, 6 reason phrase, 7 header
                                      line start, 8 line of CRs only, 9 and 10
                                      header name match, 11 skip to LF, 12
                                      Content-Length value, 13
                                      Transfer-Encoding value, 14 body by
                                      length, 15 chunk data, 16 body to close,
                                      17 chunk size, 18 chunk extension, 19
                                      line after chunk data, 20 trailer start,
                                      21 trailer line, 22 closed, error or
                                      stopped)
all                         9:5       letters or digits matched in the field
request line                11, 12    HEAD, target not empty
request line                22:15     folded path hash
request line                30:23     value of the open segment
request line                33:31     open segment length, modulo 8
request line                34, 35    segment all digits, segment not empty
request line                38:36     segments folded, modulo 8
status line                 26:15     status code, three BCD digits
headers                     10-12     length has a digit, length seen,
                                      chunked
headers                     14:13     response body class (normal, none,
                                      interim, 101)
headers                     18:15     significant length digits
headers, body by length     54:19     length or bytes left, nine BCD digits
body by length              17:15     bytes still to subtract
chunked phases              46:15     chunk size or bytes left, binary
chunked phases              49:47     bytes still to subtract
all                         55        line already malformed
all                         56        0
==========================  ========  =========================================

Lane binding
^^^^^^^^^^^^

The lanes are bound to connections by the distributor, which sees each
lane's hold report (the flow IDs in its parse register, contexts and
write-back), its room and the number of beats sent to it among the last 32.
With six lanes the parse capacity is 48 bytes a cycle against the beat rate
of 32, so a lane is busy four cycles in six on average. Beats are sent in
order of arrival, by the first rule that applies.

====  ==========================================  ==============================
Rule  Beat of a connection that                   Goes to
====  ==========================================  ==============================
1     a lane holds in its parse register or a     that lane, when it has room
      context
2     a lane is writing back                      waits until the state has
                                                  entered the flow state store
3     a lane holds, when that lane has no room    waits for that lane, unless
                                                  the lane took more than 8 of
                                                  the last 32 beats and another
                                                  lane with room would stay at
                                                  8 or fewer with the
                                                  connection's beats; the beat
                                                  then moves there
4     no lane holds                               a lane with room: first one
                                                  holding no connection, then
                                                  the one that took fewest of
                                                  the last 32 beats, lowest
                                                  number on a tie
====  ==========================================  ==============================

A lane has room when its copy register is free or one of its two slots
takes the copy in the same cycle. Where rule 4 picks a lane whose two
contexts are taken, the context parsed least recently is written back from
the send on, and the fetch lands in the context that it frees. The park
register can be written back directly, so a move can also take the
connection that an idle lane parses.

A move holds one beat in the new lane's copy register while the old lane
writes the connection back. The old lane does so once it has no beat of it
left and its events of it have entered the pairing unit, and the new lane
starts its fetch when the distributor sees that the old lane no longer holds
the connection. The fetch searches the write buffer, so it returns the
state just written, and fresh fetches have priority over it in the store.
Only one move is in flight. A beat of the moving connection, or one for the
new lane, that arrives meanwhile waits, so a move holds the ingress for up
to about 20 cycles.

For ``N`` connections in turn, each sends a beat every ``N`` cycles, and rule
4 deals them out so that the busiest lane holds ``c = ceil(N/6)``. That lane
is busy ``4c`` cycles in every ``N``, which is at most ``N`` for every ``N`` of
four or more except seven, so that assignment carries 32 bytes a cycle with
no move. Up to 18 connections a lane keeps at most three, which its parse
register and two contexts hold. From 19 connections each beat of a lane's
fourth connection is fetched afresh while the beat ahead is parsed, and the
beats that arrive while their connection is still being written back
wait under rule 2.

The rates below were derived with a cycle model of these rules, two slots
and the release 1.0 stage counts (plan review, rows D1 to D10), and are to
be measured by the bench's rate run.

=====================================  ===================  ===============
Stream                                 Busiest lane         Bytes a cycle
=====================================  ===================  ===============
4, 5 or 6 connections in turn          4 of 4, 5 or 6       32.00
7 in turn                              8 of 7               28.01 without
                                                            moves, 21.08
                                                            with them
8 to 18 in turn                        8 of 8 to 12 of 18   32.00
19, 20 or 24 in turn                   16 of 19 to 24       29.44, 29.77,
                                                            30.95
64 in turn                             44 of 64             32.00
Random interleaving of 4 to 16                              24.46 to 26.60
8 in turn, two stop, six go on                              26.26 to 29.98
13 or 8 in bursts of two beats                              30.65, 32.00
5, one slowing to a beat in nine                            32.00
=====================================  ===================  ===============

Seven connections leave one lane with two, busy 8 cycles in 7, and no move
through the bank recovers that, because a move holds the ingress for longer
than it saves. Nineteen to 24 connections lose the beats that wait for a
write-back. Neither reaches 32 bytes a cycle without a path that carries
the state from lane to lane, which this plan does not include.

The state's round trip through its bank stays within 5 cycles for fresh
fetches, and a lane still advances one connection's state 8 bytes every
cycle.

2.2 Lane count and size
-----------------------

Parse capacity is ``LANES`` x 8 bytes a cycle. Four lanes are the least that
carry 32 bytes a cycle, and six leave the spare third that the binding of
section 2.1 spends on moves. ``LANES`` is the largest count of six or fewer
whose synthesized engine stays within 115,000 cells, inside the 120,000 that
the size limit allows (1.5 times the planned 80,000 placed instances).

The counts of release 1.0 are listed below (runs 01, 03 and 17).

=====  ===================  ===========================
LANES  Synthesized cells    Peak bytes a cycle
=====  ===================  ===========================
3      about 88,500         24
4      115,318              32
6      162,989              48
=====  ===================  ===========================

The lane of release 1.0 is counted by function below, in the synthesized
netlist of run 17 (``make size-report``, mean of the four lanes). Registers
are assigned by their names. Every other cell is assigned to the function
whose cells it drives most often.

===========  =========  ======  ==========================================
Function     Registers  Cells   Held or computed
===========  =========  ======  ==========================================
Beat slots   787        1,669   two beats of 323 bits and the chunk read
Contexts     729        2,924   three contexts, the park and write-back
                                registers and their multiplexers
Scan stages  1,445      10,322  line tables, names, values and lengths at
                                every byte position, registered twice
Hash         315        2,863   target hash at every start position
State step   140        3,482   ``cur_state`` and the step that feeds it
Event FIFO   417        1,056   four events of 81 bits
Rest         6          73
Lane         3,839      22,388
===========  =========  ======  ==========================================

Three causes account for most of the difference from the original estimate
of 9,000 cells:

* the scan resolves every kind of line (header, trailer, chunk size, the
  line after chunk data) at each of the nine positions of a chunk, and the
  table that the state step reads after a chunk-size line (the data end a
  given number of bytes after the first LF) alone draws 2,965 cells. The
  state step cannot do this work itself: a step of eight byte steps in
  series missed the clock by 2.8 ns (run 01)
* synthesis keeps every register as written, so that sign-off's register
  checks can pair them, and 309 registers a lane hold a constant (the upper
  nibbles of the chunk-size values at late start positions, and table
  entries that no position can reach), each with its inverter and clock
  gate share
* the lane holds three beats and four connections, sized for four lanes that
  each take a new connection every four cycles

Each function of the specification needs the following at 8 bytes a cycle
and 869.5 ps:

================================  ===========================================
Function                          Need
================================  ===========================================
Start lines, header names         byte classes and the name and version
                                  matches at each offset of a line carried
                                  in, resolved before the step
Content-Length, chunk sizes       digits at each position and the value of a
                                  line that starts in the chunk, one table
                                  read in the step
Bodies by length and chunk data   a decrement of 8 bytes a cycle with borrow
                                  lookahead, in the step
Line hops after a body end        the state at the end of the chunk for each
                                  of the nine positions where a body can end
Path hash with numeric segments   the hash state at the chunk end for each of
                                  the eight positions where a target can
                                  start
HEAD, 1xx, 204, 304, close        flags in the context, chosen at the end of
                                  the headers
Beats and contexts                the parsed beat and one waiting beat, the
                                  parsed connection and two contexts
================================  ===========================================

The other units came to 25,770 cells in release 1.0 against their estimate
of 22,000. At six lanes the distributor takes two more copy registers of
333 bits (4,284 cells), and the flow state store of release 1.0, which keeps
a write-buffer entry for each lane in each bank, would grow to 24 entries
(10,476 cells). One entry for each lane, tagged with its bank and word and
drained in free bank cycles, serves the same rule (a read wins its bank and
finds the newest state in the buffer), as the plan review's row R3 gives
it, and brings the store to 5,416 cells at six lanes and 3,900 at four. The
pairing unit grows by a multiplexer of about 70 bits for each lane (7,407
cells at six lanes). With these, the other units come to 25,782 cells at
six lanes, so six lanes within 115,000 need at most 14,870 cells a lane.

Synthesis estimates that the core clock is missed by 150 to 226 ps in
every netlist of release 1.0 and of the attempts, mostly on the lane's
state loop (``cur_state`` to ``cur_state`` or ``park_state``), which
layout closes only with repair and the threshold recovery of run 16. With
the clock out of reach, synthesis aims at what it can reach and keeps the
better of two effort levels, and that choice flips from one edit to the
next, which moves a lane by up to 2,000 cells with no change of its own. The scan attempt was therefore also synthesized as a lane alone at
four periods (800, 870, 950 and 1,100 ps), and the mean of those is given
as a control.

The three attempts at the lane's size are listed below. Each went at a
cause that the size report shows. Cells are synthesized cells, and a lane
figure is the mean of the lanes.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 10 10 30

   * - Attempt
     - Measures
     - Lanes
     - Lane
     - Engine
     - Bench
   * - none
     - release 1.0
     - 4
     - 22,388 (alone 20,393)
     - 115,318
     - every run passes
   * - 1
     - L1, L2 and L7 in the scan and hash. L3 and L4 were built and taken
       out again, since each only moved cells between the scan and the step
     - 4
     - 21,153 (alone 17,853); L1 alone 20,239
     - 110,626
     - every run passes
   * - 2
     - L6 and L5 in the lane shell, one at a time: two contexts, one slot,
       the park register as a third context, the time and slot registers
       held inverted
     - 4
     - 21,454 to 22,069
     - 111,258 to 114,309
     - two contexts or one slot fail the rate run's floor on 64
       connections (21.33 and 25.60), since four lanes have no capacity to
       spare; the park as a context and the inverted registers pass
   * - 1, 2
     - 1 and 2 together (two contexts, one slot, inverted slot and time
       registers) with one write-buffer entry a lane
     - 6
     - 18,014
     - 133,252
     - every run passes; 32.00 on 4 to 6 and 8 to 12, 20 and 64 in turn,
       28.00 on 7, 20.48 on 16, 17.87 interleaved, 24.38 on eight in pairs
   * - 1, 2
     - the same RTL at five lanes
     - 5
     - 19,477
     - 122,318
     - the rate run misses its floor on 64 connections (26.68)
   * - 3
     - L8 at the line-end tables, on top of the six-lane row above
     - 6
     - 15,832 (alone 15,557 against 17,494)
     - 120,145
     - every run passes, rates as the six-lane row above
   * - 3
     - L8 with L1, L2, L7, the inverted slot and time registers, two slots,
       three contexts and one write-buffer entry a lane
     - 5
     - 16,792
     - 108,203
     - every run passes; 32.00 on 4, 5, 8 to 10, 12, 20 and 64 in turn, on
       eight and nine in pairs and on both binding cases (rows B5 and
       B6), 24.00 on 6,
       28.00 on 7, 29.33 on 11, 27.31 on 16, 24.95 interleaved, 24.25 and
       31.75 after the stop

The best lane, 15,832 cells at six lanes, misses the 14,870 that six lanes
within 115,000 need by about 960, and the six-lane engine (120,145) exceeds
the 120,000 that the size limit allows by 145 cells. Five lanes of attempt
3 come to 108,203 cells, within 115,000, and every bench run passes with
release 1.0's binding, at a rate that is at least release 1.0's on every
figure of the sweep. Five is therefore the count that the size limit
allows, and it goes on. Five lanes still miss 32 bytes a cycle on 6, 7, 11
and 16 connections in turn, interleaved and after a stop, where the fixed
assignment of release 1.0's binding sets the rate.

Placed at an outline from 66% starting utilization (210.944 x 295.192 um,
66.03%), the five-lane netlist's worst state-loop path after placement
repair missed by 66.3 ps, against 31.7 ps for release 1.0's netlist at the
same stage, and routed it missed setup by 39.7 ps at the slow corner (run
22). The state loop's paths were 26 to 32 gates deep, already in SLVT, and
repair stopped where further steps cost more area than they gained.
Synthesis at top effort rebuilt the loop 24 ps short of the clock in a
timing without wires (119.5 ps at high effort), and the same flow then
closed setup at +3.6 ps after routing, with hold met, no overflow, no
router DRC and 20.0% SLVT (run 23).

``LANES`` is therefore 5 in the design. The engine synthesized to 108,062
cells, 16,504 to 16,939 a lane, within the 115,000 of this section's rule
(run 23). With the two pairing halves, the histogram bank queues and the
lane binding of run 25 it synthesizes to 113,803 cells, 16,460 to 17,277 a
lane, still within that rule and within the 120,000 of the size limit.
At four lanes the measures that keep the lane's cycle behaviour bring the
engine to 100,269 cells, and that netlist at an outline from 66% showed
-20.1 ps at the clock tree stage and 2 tracks of global-route overflow (run
22). Six lanes stay out of reach until a lane of about 14,870 cells is found,
and the binding of section 2.1 is not built.

Five lanes keep release 1.0's binding, which moves a connection only when
asked (Interface Specification, section 9.1). A move cannot help the counts
that five lanes miss. The busiest lane sets ``8 * N / c`` bytes a cycle
when it holds ``c`` of ``N`` connections in turn, so 6, 7 and 11
connections need connections to change lanes as they go. A connection's
next beat comes ``N`` cycles after the last. Moved through the flow state
store, its state is written back only once the lane has parsed the last
beat, 1 cycle in the slot and 4 of parse after it was sent, and the new
lane then fetches it in up to 5 cycles (section 9.2 of the Interface
Specification), so the next beat can start about 11 cycles after the last
at the earliest. For ``N`` up to 10 the beat waits, and the ingress waits
with it (rule 2). On 6 connections a balanced rotation needs about one move
a round of six beats, and a wait of about 5 cycles a round gives about
``32 * 6 / 11`` = 17 bytes a cycle by this estimate, less than the 24.00 that the fixed
assignment keeps. The full rate on 6 and 7 connections with five lanes
would need a state path from lane to lane that hands a context over in one
or two cycles, in place of the round trip through the store. That path is
not planned: it adds a 128-bit exchange among the lanes and a second way
for a connection's state to move, which section 9.1's rule that the state
is in exactly one place would have to cover. Six lanes reach 32 on 6 and 8
to 12 connections without moves, and 28 on 7.

Moves do help where a lane's connections send their beats close together.
Two connections of one lane whose bursts of two follow each other in the
stream send it four beats in a row, one more than its copy register and
slots hold, although the lane parses its beats in the time of the round.
The distributor counts the beats that it sends in a row to one lane, and a
fourth one lets the ask-back take a spare lane with one connection fewer,
which separates the two bursts. Four of six consecutive beats to one lane
fill it as well, and so do three connections whose bursts leave the lane
idle after a long gap and short after a short one, where the lane must use
every parse cycle (twelve connections in pairs, three to a lane). Such
placements need no more connections in the lane than elsewhere, so loads
alone do not show them. A second wait on the same lane within a few rounds
starts a watch of one of its crowded connections, which finds the lanes
that keep a gap at that connection's place in two rounds of equal length,
and moves the connection into one of them that holds a connection fewer
(Interface Specification, section 9.1). The move parts the crowded pair
and makes none, so the moves end after two to five in the streams measured
(run 29). Loads that differ by one are otherwise left alone, since there a
move only swaps them.

2.3 Pairing unit
----------------

The unit has two halves of four request queue banks, RQ0 to RQ3 and RQ4 to
RQ7. Bank bit 2 takes slot bit 0 (Interface Specification, section 9.3), so
the slots of every connection alternate between the halves. Each half has
its own request and response paths, and each path issues at most one event
a cycle to its banks. A request reads the word of its entry, merges its
entry with the other connection's half two cycles later and writes the word
back, and the write holds its bank in that cycle. A response reads its entry
and forms the record three cycles after the read. Both halves feed one
record FIFO of sixteen entries, which takes a record of each half in a cycle.

Dense exchanges, two 14-byte requests in a direction-0 beat and two 14-byte
responses in a direction-1 beat, give one request and one response a cycle
at 32 bytes a cycle. A single path of each kind then has no spare cycle, and
every cycle in which its bank is held is lost for good. With the slots of
each connection in both halves, each path carries about half of that
whatever the connection set, and the remaining bank conflicts are absorbed
by three wait entries behind each s1 register. Each half takes one event of
each kind a cycle from the lanes. An event in s1 that waits for its bank, or
for an older response of its connection in the other half, does not stop
its path: the oldest wait entry of the same kind then issues in its place
when its own bank is free and, for a response, when it belongs to another
connection. The bank map turns the slot by parities of the word address, so
connections whose slots advance together, and connections that share a flow
state bank, spread over the banks.

The record stream then carries one record a cycle with no spare cycle. With
N connections in turn that alternate request and response beats, the
responses come in bursts, one burst of N beats every 2N cycles, and the
records of each burst must carry the stream through the next N request
beats. The sixteen FIFO entries, less the records in flight and one kept
back for the other half, hold them for up to fifteen connections.

Events of one connection keep their parse order, and its records the order
of its responses, by the rules below, which hold across the two halves,
their paths and their wait entries.

==========================================  ===================================
Case                                        Rule
==========================================  ===================================
request to an entry whose response has      the request stays in its lane until
not issued (slot reused, or ``in_open``)    that response has issued
response to an entry whose request has      the response waits in s1 until the
not issued                                  request has issued
event whose word the request in s2 or s3    no bank is read, and the word is
of its half writes                          taken from the newer of the last
                                            two written words
request and response of one bank in s1      the one that reached s1 first
                                            issues, the request on a tie
oldest wait entry while s1 of its kind      issues in place of s1 on a free
waits                                       bank, a response only if of
                                            another connection than s1's, and
                                            a response yields a shared bank
                                            to the request in s1
response taken while the other half holds   marked behind: issues only once
an unissued response of its connection      the other half holds none, and
                                            no response of its connection
                                            enters the other half until the
                                            marked one reaches s1 with the
                                            other half empty, or issues
==========================================  ===================================

2.4 Histogram unit
------------------

Records enter an input queue of four entries. The bin is found from the
latency at the queue head, and the update passes one register (s1) to the
bank ``bucket[1:0] ^ bin[1:0]``, word ``{bucket[7:2], bin[3:2]}``, counter
``bucket[1:0]`` of the word. Each bank holds one open word in registers, and
an update to the open word is added there with saturation. An update to
another word reads that word, writes the open word back in the next cycle,
and merges the read data with the updates of that word that arrived
meanwhile in the cycle after, so a bank starts a new word every second cycle
at most. Each bank has a queue of three items in front of it, so s1 stops
only when the queue of its own bank is full, and a miss in one bank does not
hold the records of the other three. A bank takes its items in order, but
while it reads a word and its head item waits, the oldest queued record for
that word passes the head and is counted with the fill. A counter access is
never passed. At one record a cycle, as under dense exchanges, every cycle
in which s1 stopped would be lost for good.

A counter read or write from the AHB side takes a reserved slot at most every
8 cycles. It enters the input queue in the same cycle as a record, behind
it, and is served by its bank like an update: a read of the open word
answers from the registers, and a read of another word opens it. The
registered ``rec_ready`` promises room for a record and a host item in the
next cycle, so it is high while the queue holds two entries or fewer, and
four entries cover both pushes. A counter access therefore takes no place
of a record at the input, but it takes one dispatch cycle of s1, so while
records come every cycle each access costs one record cycle.

3. Memories
===========

The eighteen macros are listed below. Every macro output goes into a register
with no logic between them, and read data is used only in the cycle after a
read.

=========  ===============  =====  ====================  ======================
Macros     Kit macro        Count  Address               Use
=========  ===============  =====  ====================  ======================
FS0-FS3    fakeram_256x128  4      ``f[9:2]``            flow state, bank by
                                                         XOR of flow ID pairs
RQ0-RQ7    fakeram_256x128  8      ``f[9:2]``            request queue entries,
                                                         bank as in section
                                                         9.3 of the Interface
                                                         Specification
HG0-HG3    fakeram_256x128  4      ``{bucket[7:2],       histogram counters,
                                   bin[3:2]}``           bank
                                                         ``bucket[1:0]^bin[1:0]``
EX0, EX1   fakeram_256x64   2      entry / 2             record export FIFO
=========  ===============  =====  ====================  ======================

The kit's macro models OR write data into the array and drive X on read data
after an idle cycle. The project simulates a model in which a write replaces
the word, and names that model to sign-off.

4. Clocks, Resets and Crossings
===============================

The clocks are listed below. The scan shift clock is applied on ``clk`` and
``hclk`` in mode ``shift``, with ``scan_en`` at 1.

======  ======  =====  =========  ===========  ==========
Clock   Port    Mode   Period     Setup unc.   Hold unc.
======  ======  =====  =========  ===========  ==========
core    clk     func   869.5 ps   26 ps        8 ps
fabric  hclk    func   2.5 ns     75 ps        8 ps
shift   both    shift  10 ns      75 ps        8 ps
======  ======  =====  =========  ===========  ==========

``clk`` and ``hclk`` are asynchronous. Register accesses cross by a four-phase
request and acknowledge handshake with 2-stage synchronizers, the request and
its data held stable while the handshake is in flight. Every crossing path is
bounded by ``set_max_delay -ignore_clock_latency`` of one core period, with
its hold check removed. ``rst_n`` and ``hresetn`` are each released through a
2-stage reset synchronizer in their own domain. The core reset's assertion
passes two more flip-flops, whose output clears the port registers
(``in_ready``, ``out_valid``, core ready), and one after them clears the rest
of the core, so the ports close one edge before the core is reset and no
core register sees the asynchronous assertion. All other flip-flops reset
synchronously, because ASAP7 has no scan flip-flop with an asynchronous
reset. Every clock gate is forced on while its domain's reset is asserted.

Clock gates (``ICGx1`` behind ``talc_clock_gate``, test enable on ``scan_en``)
gate each lane, the pairing unit, the histogram, the export FIFO and the AHB
registers. Full scan uses 16 chains, chain 0 on ``hclk`` and chains 1 to 15
on ``clk``, stitched by placement. The reset synchronizers stay out of the
chains, and no chain ends on a synchronizer's first stage.

5. Floorplan
============

5.1 Size
--------

The core area follows from the starting utilization of 66%, counting macros
and standard cells. The derivation below takes the measured cell area of
the synthesized netlist of run 11.

==============================================  =============
Item                                            Area (um2)
==============================================  =============
16 macros 256x128 (16.72 x 84.00 um)            22,472
2 macros 256x64 (16.72 x 42.00 um)              1,404
Standard cells, 114,941 synthesized             17,234
Total                                           41,110
Core at 66%                                     62,288
==============================================  =============

The original estimate took about 80,000 cells of 12,000 um2, which gave a
core of 54,358 um2, about 197 um wide and 276 um tall. The flow computes the
core from the synthesized cell area at the same 66%, with an even margin and
a die 1.4 times as tall as wide. With four lanes (run 11) the core was
210.6 x 295.65 um (62,264 um2, 66.03%) in a die of 212.78 x 297.89 um. With
five lanes (runs 22 and 23) the die is 210.944 x 295.192 um (62,269 um2,
1.3994:1), its core of 61,157 um2 starts 66.03% full of the synthesized
cells and macros, whose area the table above gives for four lanes.
The netlist of run 25, with the two pairing halves and the histogram bank
queues, has 113,803 instances of 41,358.7 um2 with the macros, and 66% of
it would need a die of about 63,800 um2, over the 63,400 um2 of the
outline's limit. The die therefore went back to the largest outline within
the limit, 212.780 x 297.892 um (63,386 um2, 1.4:1), with a core of 210.6 x
295.65 um that the netlist fills to 66.42% at the start, within the flow's
tolerance of 0.5 points. The netlist of run 27, with the pairing unit's
order marks and eight-entry record FIFO, has 114,107 instances of 40,927.3
um2 of cells and would start at 66.51% in that core. The core margin is
therefore 0.54 um in place of 1.08, which gives a core of 211.68 x 296.73
um (62,811.8 um2) in the same die, started at 65.93%. The netlist of run 29,
with the sixteen-entry record FIFO and the watched move, has 118,131
instances and would start at 66.78% in that core, so the core now fills the
die, 212.76 x 297.81 um (63,362.1 um2), and the netlist starts at 66.34%.
The M6 straps stop 0.27 um inside the west and east die edges, clear of the
side ports. Placement raises the utilization to 71.7% with taps and buffers
(run 29).

5.2 Macro rows
--------------

Sixteen 256x128 macros stand in two rows of eight, one along the south edge
and one along the north edge. Each macro has its pins on its west edge
(orientation R0) and a channel of at least 7 um on that side, so a row needs
8 x (16.72 + 7) = 190 um of the 211.68 um core width. The south row holds FS0
to FS3 in its west half and RQ0 to RQ3 in its east half. The north row holds
HG0 to HG3 in its west half and RQ4 to RQ7 in its east half. The band of
about 127 um between the rows holds the logic. EX0 and EX1 stand at the east
end of the band, mirrored so that their pins face the record stream pins.

5.3 Logic placement
-------------------

The distributor sits at the middle of the west edge by the ingress pins.
The lanes fill the west two thirds of the band, and the flow store
controller lies along the top of FS0 to FS3. The pairing unit lies in the
east third, between the two halves of the request queue, and the AHB slave
lies below HG0 to HG3.

5.4 Pins
--------

Pin sides follow the data flow. Along each edge the ports stand in the order
listed below, and every bus is contiguous with bit 0 first, from south to
north on the west and east edges and from west to east on the north and south
edges. The pins are spread evenly over their stretch of the edge, each on the
nearest track of its layer and never closer than two tracks to another pin on
that layer. West and east pins take M4 and M6 in turn. AHB and scan signals
cross the macro rows on M5 and M7, which the macros leave free.

The west and east stretches are 80 um and 60 um long, centred on the logic
band. The north stretch is the west half of the edge, above HG0 to HG3, and
the south stretch is the whole edge, both 2 um clear of the die corners.
Positions are derived from the die, the placed macro rows and the track
grid, so a new outline moves the pins with it.

The pin counts below are those of the pins stage DEF of commit 3b09b6f, as
listed by ``make check-pins``.

=====  ====================================================  =====  ======
Edge   Ports in order along the edge                         Pins   Layers
=====  ====================================================  =====  ======
west   ``clk``, ``rst_n``, ``in_valid``, ``in_ready``,       327    M4, M6
       ``in_time``, ``in_flow``, ``in_bytes``, ``in_dir``,
       ``in_open``, ``in_fin``, ``in_data``
east   ``out_data``, ``out_valid``, ``out_ready``            66     M4, M6
north  ``hsel``, ``htrans``, ``hwrite``, ``hsize``,          92     M5
       ``haddr``, ``hwdata``, ``hready``, ``hreadyout``,
       ``hresp``, ``hrdata``, ``hclk``, ``hresetn``
south  ``scan_en``, ``scan_in``, ``scan_out``                33     M5
Total                                                        518
=====  ====================================================  =====  ======

6. Power Grid
=============

The grid uses M1 and M2 rails, M5 and M7 vertical straps and M6 horizontal
straps. Macro supply pins on M4 are joined by M5 straps over each macro.
Over the logic band the grid takes at most a quarter of the M6 and M7
tracks, since the 256-bit ingress and the lane to flow store buses need the
rest. Over the macro rows, where only AHB and scan wires cross, the grid
takes more of M6 and M7 to carry the macros' current.

With no metal above M7 in the chip, the chip's grid reaches the block's
vertical M7 straps only where they cross the north and south edges. The IR
check is therefore fed at those strap ends, and the grid is sized for a
static drop of at most 3% a rail under that feed, with 3.0 mW for each
256x128 and 1.8 mW for each 256x64 macro. The chip's own drop adds to the
block's, as the integration notes state.

6.1 Straps
----------

The straps of each rail are listed below. A pitch is that of one VDD and VSS
pair. Every M7 strap that reaches the north or south edge is a supply pin.

=====  =====================================  ==========  ==========
Layer  Where                                  Width (um)  Pitch (um)
=====  =====================================  ==========  ==========
M1/M2  every cell row (rails)                 0.018       0.54
M5     band and macro channels                0.312       5.4
M5     over each macro                        0.792       2.16
M6     band and macro channels                0.544       5.4
M6     over each macro                        0.288       2.7
M7     die height, both edges                 0.544       4.9
M7     macro rows, die edge to band, added    0.544       two a pitch
=====  =====================================  ==========  ==========

The M6 straps over the macros stay at 0.288 um because the wires that cross
a macro row sideways have only M6 over the macros. Wider ones there pushed
those wires into the strip below the south row, which overflowed.

6.2 Track Share
---------------

A strap takes its width and one spacing (0.032 um on M6 and M7) on each
side. Over the band the M7 straps then take 2 x 0.608 / 4.9 = 24.8% of the
tracks and the M6 straps 2 x 0.608 / 5.4 = 22.5%, both within the quarter.
Over the macro rows the added M7 straps bring M7 to three pairs in 4.9 um,
or 74% of the width where they stand; measured along the middle of the
south row, channels and edges included, M7 is 61.3% taken and M6 over the
macros 26.0%.

6.3 Drop Estimate
-----------------

The drop follows mostly from the vertical path: the band's current crosses
a macro row of 85 um to reach the strap ends, and the band's middle lies 62
um further in. At the workload's 101.5 mW (run 06) a rail carries 145 mA at
0.7 V: 41 mA in the band with the export macros, 60 mA in the south row and
45 mA in the north row. A layer's straps act as a sheet of resistance
rho x pitch / width, with rho = 0.401 ohm a square on M7 and 0.463 on M5.

==============================  =============  =============
Item                            Run 06 grid    This grid
==============================  =============  =============
Band, M7 and M5 in parallel     5.76 ohm/sq    2.49 ohm/sq
Macro rows, M7 and macro M5     3.04 ohm/sq    0.75 ohm/sq
Band, edge to middle            17 mV          8 mV
Row, band's half current        25 mV          6 mV
Row, own macros' current        37 mV          9 mV
Sum                             79 mV          23 mV
==============================  =============  =============

The sum overstates the measured drop (50.8 mV for the run 06 grid), since it
leaves out the spreading over M6 and the M5 straps in the macro channels. It shows the
cause, and the grid was sized on the static analysis of the placed layout
with the workload's power, which gives 2.88% on VDD and 2.69% on VSS (run
07). Global routing with this grid still overflows by 2 tracks at the mouth
of a north row pin channel, so the grid is not yet signed off.

7. Timing Budget
================

Every path at the slow corner (SS, 0.63 V, 100 C) is timed with 5% derates
early and late. The SRAM macros have only a typical view and take a 10%
derate. The stage budget is derived below.

======================================  ==========  ==========
Item                                    Register    After SRAM
======================================  ==========  ==========
Period                                  869.5 ps    869.5 ps
Setup uncertainty                       26          26
Launch (clock to output, derated)       55          240
Setup of the capture register           20          20
Derate on logic and wire (5%)           37          29
Left for logic and wire                 731         554
======================================  ==========  ==========

The port budgets are the specification's limits, counted from the mean clock
arrival at the registers. The ingress has 350 ps of input delay, so ``in_*``
pins feed registers at the west edge with about 470 ps for pin to register.
``in_ready`` has 350 ps of output delay. The record stream has 435 ps of
output delay and 435 ps on ``out_ready``, so the output registers and the
``out_ready`` register stand at the east edge with about 400 ps from the clock
to the pin. AHB pins have 1.1 ns of input and output delay on the 2.5 ns
fabric period.

SLVT cells are at most 25% of instances. LVT is the base, and RVT is allowed.

8. Verification
===============

The reference model (model/) is written from the specification. The bench
(tb/) is self-checking against results that the model computes for each run,
and is written from the specification alone. Its runs are listed in the
README. Sign-off runs the bench on RTL and netlists, with coverage and
mutants. The project's own scripts add a scan shift simulation through every
chain, a four-state reset simulation in which no control output is unknown
after each reset, and a check of each target that sign-off does not measure.
