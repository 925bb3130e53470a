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
the beat 8 bytes a cycle, and keeps the state of up to four connections,
writing one back when it needs the room. Request and response events go to
the pairing unit, which queues requests in SRAM and pairs each final
response with the oldest request. The record goes to the histogram unit and
to the record export FIFO.

The units are listed below with the cells of one copy. The estimate is the
plan's original one, made for six lanes. The measured count is that of the
synthesized netlist of run 11 at four lanes, in which a macro counts as one
cell. The lane's figure is the mean of the four, and section 2.2 breaks it
down by function.

==============================  =====================  ======  ==============  ========  ========
Unit                            Module                 Copies  Memories        Estimate  Measured
==============================  =====================  ======  ==============  ========  ========
Ingress and distributor         ``talc_distributor``   1       none            4,000     3,058
Parser lane                     ``talc_lane``          4       none            9,000     22,286
Flow state store                ``talc_flow_store``    1       FS0 to FS3      5,000     7,138
Pairing unit                    ``talc_pairing``       1       RQ0 to RQ7      5,000     6,941
Histogram unit                  ``talc_histogram``     1       HG0 to HG3      3,500     5,700
Record export FIFO              ``talc_export``        1       EX0, EX1        1,500     1,388
AHB slave, registers, crossing  ``talc_ahb``           1       none            3,000     1,565
Reset synchronizers, top        ``talc_hpe``           1       none            none      24
Total, six and four lanes                                                      76,000    114,959
==============================  =====================  ======  ==============  ========  ========

Every SRAM, clock gate and synchronizer stands behind a wrapper
(``talc_sram_256x128``, ``talc_sram_256x64``, ``talc_clock_gate``, ``talc_sync``,
``talc_reset_sync``).

2.1 Parser lane
---------------

A lane holds three beats, the state of the connection that it parses, and
three contexts of 128 bits, each tagged with its flow ID. The lane's register
in the distributor holds a beat until one of the lane's two slots takes it,
so it serves as the third slot. Both counts follow from a lane that takes a
beat of a new connection every four cycles. The state is fetched in 4 cycles
from the beat's arrival, so each fetch runs while the beat ahead is parsed.
In the cycle in which the last chunk of a beat issues, the next beat waits
with its state fetched and the beat after it has arrived. The two waiting
beats take two contexts, and the third context takes the state parked at
the turn until it is written back. A connection whose next beat arrives
while the lane still holds it needs no fetch and no write-back, which is the
steady state with two connections to a lane.

The state that a lane leaves at a turn passes through a park register on its
way to a context, and the step's result reaches ``cur_state`` through two
multiplexers, since the state step is the lane's longest loop.

Each chunk of 8 bytes passes three registers. The first holds the raw
bytes. The next two stages scan the bytes without the parse state: for each
byte position and each kind of line
that can start there (message start, header, chunk size, the line after
chunk data, trailer) they find where parsing ends up, and they match header
names, versions, digits and hexadecimal digits at every offset that a line
carried in from the previous chunk can have. The state step then resolves
only that carried-in line, picks the body at an end of headers, and looks up
the state at the end of the chunk from the tables. Start lines are at least
13 bytes and the two recognised header names at least 15, so an event or a
wide value (hash, length, status) can only come from the carried-in line.
Body counts are decremented with borrow lookahead, and the status code and
the bucket are formed on the event FIFO's path, outside the state loop. No
conversion of the Content-Length is needed, since the body count stays in BCD
and each body end is found from its digits.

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

2.2 Lane count
--------------

Parse capacity is ``LANES`` x 8 bytes a cycle. Four lanes are the least that
carry 32 bytes a cycle, and six leave room for state fetches and for a lane
that holds two connections for a while. Hold buffers on the 2,356 SRAM
inputs (about 4,700), shift-mode hold (about 4,000), the ingress fan-out
(about 1,000) and the clock trees (about 700) were expected to add about 14%
to the synthesized count. ``LANES`` was to be set so that the synthesized
count with this growth comes nearest 80,000 placed instances, within 3 to 8.

The first synthesis gave the counts below (runs 01 and 03).

=====  ===================  ==========================  ===========================
LANES  Synthesized cells    With 14% growth             Peak bytes a cycle
=====  ===================  ==========================  ===========================
3      about 88,500         about 101,000               24
4      113,321              about 129,000               32
6      162,989              about 186,000               48
=====  ===================  ==========================  ===========================

Three lanes would come nearest 80,000 instances but cannot carry the 32
bytes a cycle that the specification's goal asks of four connections. Six
lanes exceed the 120,000 synthesized cells that the size limit allows (1.5
times the planned 80,000). ``LANES`` is therefore 4, the
fewest lanes that meet the rate.

The measured size at four lanes is listed below with the original
estimate.

=========================================  ========  ============
Item                                       Runs      Count
=========================================  ========  ============
Synthesized cells, macros included         09, 11    114,959
Placed instances with taps                 11        142,077
Placed instances without taps              11        128,695
Original estimate, placed instances        plan      about 80,000
=========================================  ========  ============

Placement adds 13,382 tap and row end cells, and its buffers, inverters,
tie cells and 69 logic cells add 13,736 (12%) to the synthesized count,
close to the growth expected. Without taps the engine is 61% above the original
estimate. Counted by the same rules in the placed design (``make
unit-picture``), a lane holds 24,079 to 25,356 instances.

The lane's cells are counted by function below, in the synthesized netlist
of run 11 (``make size-report``). Registers are assigned by their names.
Every other cell is assigned to the function whose cells it drives most
often, so the split between the contexts and the state step, which share the
multiplexers in front of the state registers, varies by up to 1,000 cells
from lane to lane.

===========  ================  ======  ======  ======  ======
Function     Registers a lane  Lane 0  Lane 1  Lane 2  Lane 3
===========  ================  ======  ======  ======  ======
Beat slots   787               1,683   1,678   1,672   1,668
Contexts     729               3,636   3,450   2,659   2,985
Scan stages  1,445             10,366  10,273  10,185  10,454
Hash         315               2,968   2,787   2,729   2,877
State step   140               2,829   3,072   3,491   3,178
Event FIFO   417               1,085   1,049   1,067   1,059
Other        6                 58      63      63      61
Lane         3,839             22,625  22,372  21,866  22,282
===========  ================  ======  ======  ======  ======

The beat slots include the chunk register that reads them. The scan stages
hold the stage and output registers of ``talc_lane_class`` and the flow,
time and count registers that travel beside them. The hash is the part of
those stages that scans request targets (``rq_*`` and ``tg_*``), and the
state step is ``cur_state`` with the logic of ``talc_lane_parse`` that
feeds it.

The two scan stages with their hash take about 13,200 of the lane's 22,300
cells (59%). They resolve every kind of line at every byte position of the
chunk and register the results twice (1,760 registers a lane), which lets
the state step close at 869.5 ps (section 2.1). The estimate of 9,000 cells
a lane left out this scan, and the four lanes alone (89,145 cells) exceed
the 76,000 estimated for the whole engine. The other units come to 25,814
cells against their estimate of 22,000.

With four lanes the parse capacity equals the beat rate, so the full rate
holds only while the busy connections divide evenly among the lanes or move
between them with every beat (Interface Specification, section 3.2).

2.3 Pairing unit
----------------

Requests and responses take separate paths, and each path issues at most one
event a cycle to the request queue banks. A request reads the word of its
entry, merges its entry with the other connection's half two cycles later
and writes the word back, and the write holds its bank in that cycle. A
response reads its entry and forms the record three cycles after the read.

Minimum-size exchanges (25-byte request, 17-byte response) at 32 bytes a
cycle give 0.76 requests and 0.76 responses a cycle. The four lanes often
parse the same direction at once: a 32-byte response beat holds up to two
responses, so four lanes can offer eight responses in the four cycles of a
beat while four issue. Each path therefore has three wait entries behind its
s1 register and takes up to two events of its kind a cycle, one from its
round-robin arbiter and one from the highest or lowest other lane. The head
event of a lane then leaves the lane's event FIFO while its path is busy, and
the events of the other kind behind it reach the other path.

Events of one connection keep their parse order by the rules below, which
hold across the two paths and their wait entries.

==========================================  ===================================
Case                                        Rule
==========================================  ===================================
request to an entry whose response has      the request stays in its lane until
not issued (slot reused, or ``in_open``)    that response has issued
response to an entry whose request has      the response waits in s1 until the
not issued                                  request has issued
response that issues while its request      the entry is taken from the word
is in s2                                    that the request writes
request and response of one bank in s1      the one that reached s1 first
                                            issues, the request on a tie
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
at most. Updates leave s1 in order, and one that its bank cannot take yet
(another word while the open word is written back, or a counter access while
a word is filled) holds those behind it.

A counter read or write from the AHB side takes a reserved slot at most every
8 cycles. It enters the input queue in the same cycle as a record, behind
it, and is served by its bank like an update: a read of the open word
answers from the registers, and a read of another word opens it. The
registered ``rec_ready`` promises room for a record and a host item in the
next cycle, so it is high while the queue holds two entries or fewer, and
four entries cover both pushes. The readout of a counter therefore never
costs a record cycle.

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
                                                         bank ``{f[1], slot}``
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
2-stage reset synchronizer in their own domain. All other flip-flops reset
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
a die 1.4 times as tall as wide. In run 11 the core is 210.6 x 295.65 um
(62,264 um2, 66.03%) in a die of 212.78 x 297.89 um. Placement raises the
cell area to 20,589 um2 with taps and buffers, or 71.4% of the core.

5.2 Macro rows
--------------

Sixteen 256x128 macros stand in two rows of eight, one along the south edge
and one along the north edge. Each macro has its pins on its west edge
(orientation R0) and a channel of at least 7 um on that side, so a row needs
8 x (16.72 + 7) = 190 um of the 210.6 um core width. The south row holds FS0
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
