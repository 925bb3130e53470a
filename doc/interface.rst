.. ============================================================================
.. interface.rst : Talc-HPE ports, formats, parsing and registers
.. ============================================================================

=====================================
Talc-HPE Interface Specification
=====================================

1. Design
=========

Talc-HPE pairs HTTP/1.1 requests with their responses on up to 1,024 TCP
connections, and histograms the latency of each pair by URL template. It takes
in-order TCP payload from the reassembly block, 32 bytes a beat, parses both
directions of every connection, and sends one 64-bit record for each paired
transaction. Configuration, status counters and histogram readout are reached
over AHB-Lite on the fabric clock.

This document gives what is seen at the ports and registers. The plan
(Talc-HPE Implementation Plan) gives units, memories, floorplan and clocking.

2. Ports
========

The ports are listed below. Ingress and record streams are on ``clk``, the
AHB-Lite slave is on ``hclk``. All resets are active low.

================  =====  =========  =====  ===========================================
Port              Dir    Width      Clock  Function
================  =====  =========  =====  ===========================================
``clk``           in     1          --     core clock, 1.15 GHz
``rst_n``         in     1          --     core reset
``in_valid``      in     1          clk    ingress beat valid
``in_ready``      out    1          clk    ingress beat accepted when both are 1
``in_data``       in     256        clk    payload, byte 0 in bits 7:0
``in_bytes``      in     6          clk    valid bytes, 0 to 32, from byte 0
``in_flow``       in     10         clk    connection (flow) ID
``in_dir``        in     1          clk    0 client to server, 1 server to client
``in_open``       in     1          clk    first beat of a new connection
``in_fin``        in     1          clk    last beat of this direction
``in_time``       in     48         clk    capture time in ns
``out_valid``     out    1          clk    record valid
``out_ready``     in     1          clk    record accepted when both are 1
``out_data``      out    64         clk    record (section 7)
``hclk``          in     1          --     fabric clock, 400 MHz
``hresetn``       in     1          --     fabric reset
``hsel``          in     1          hclk   AHB-Lite slave select
``haddr``         in     16         hclk   byte address
``htrans``        in     2          hclk   transfer type
``hwrite``        in     1          hclk   write
``hsize``         in     3          hclk   transfer size, only 3'b010 is legal
``hwdata``        in     32         hclk   write data
``hready``        in     1          hclk   bus ready in
``hreadyout``     out    1          hclk   slave ready
``hrdata``        out    32         hclk   read data
``hresp``         out    1          hclk   0 OKAY, 1 ERROR
``scan_en``       in     1          --     scan shift enable, 0 in functional mode
``scan_in``       in     16         --     scan chain inputs
``scan_out``      out    16         --     scan chain outputs
================  =====  =========  =====  ===========================================

``in_ready`` and ``out_valid`` come straight from registers, and ``out_ready``
goes only to a register. In the RTL the scan outputs are tied low, and chains
are stitched in the layout (chain 0 on ``hclk``, chains 1 to 15 on ``clk``).

3. Ingress Stream
=================

3.1 Beats
---------

A beat is accepted in a cycle with ``in_valid`` and ``in_ready`` both 1. Its
first ``in_bytes`` bytes are payload of direction ``in_dir`` of connection
``in_flow``, in stream order from byte 0. Values of ``in_bytes`` above 32 are
taken as 32. A beat may carry no bytes when it only carries ``in_open`` or
``in_fin``. A beat of no bytes without either is counted by BEATS and has no
other effect on parsing, records or counters.

``in_open`` clears both directions of the connection and its request queue
before the beat's bytes are parsed. Requests still outstanding are forgotten
without a record. ``in_fin`` closes direction ``in_dir`` after the beat's bytes
are parsed (section 4.8).

3.2 Rate
--------

Each of the ``LANES`` parser lanes (5 in this design) parses 8 bytes of one
connection a cycle. The engine accepts one full beat every cycle, 32 bytes a
cycle, while the following hold for the beat stream:

* no connection has more than one beat in any four on average, and not more
  than two in any four consecutive beats
* beats of connections that no lane holds (section 9.1) fall on one flow state
  bank at most once in any two consecutive beats on average

A lane fetches a connection's state while it parses the beats ahead, so it
turns from one connection to the next with no idle cycle. Five lanes parse
40 bytes a cycle, a quarter more than the beat rate, and the full rate needs
no lane to take more than one beat in four. That holds when the busiest lane
holds at most a quarter of the busy connections (4, 5, 8, 9, 10, 12 to 15
connections in turn), a lane keeping three connections at most, and when
there are so many connections that each beat is fetched afresh (20 or more
in turn).

Otherwise the busiest lane, holding ``c = ceil(N/LANES)`` of ``N`` connections
in turn, sets the rate at ``8 * N / c`` bytes a cycle (6, 7 and 11 connections
at five lanes). With sixteen connections in turn fifteen stay three to a
lane, and the sixteenth passes through a lane with room and is written back
after each of its beats, so that its next beat waits about one cycle for the
write-back and the rate is ``32 * 16 / 17`` bytes a cycle.
A connection changes lanes only when the distributor asks for it (section
9.1), and every move holds the ingress for the state's round trip through the
flow state store, so a move is asked only under the rules of section 9.1,
which weigh lanes by the connections that they hold and not by their beats.
Connections left idle by earlier traffic are not counted, so after earlier
traffic the lanes reach an even count of connections, at a lower rate while
the moves take place. Which connections share a lane can still differ from the
placement after a reset. Where the bursts of a lane's connections follow each
other so closely that a beat waits for the lane, although the lane parses
all of its beats in the time of a round, the watched move of section 9.1
places one of them in another lane's gap, so the rates of the table that
follow other traffic equal those from a reset, after a few moves. Two kinds
of placement are not so repaired. Sixteen connections in turn after fifteen
others run at 29.04, against the 30.12 that the same sixteen give from a
reset, where the connection that passes through a lane lands just ahead of
that lane's own. Pair streams whose repair needs two connections moved at
once stay below their rate from a reset (10 of 90 random streams of 8 to 10
connections in pairs after 2 to 12 others, run 29). The table gives the
figures.

Minimum-size exchanges can bring one request and one response every cycle, and
one record a cycle, and the two conditions above then do not suffice. The
pairing unit issues up to two requests and two responses a cycle, one of each
in each half of the request queue banks, and the slots of every connection
alternate between the halves (section 9.3), so any set of busy connections
shares both halves, and an event that waits for its bank in either half
does not hold the events behind it. For up to fifteen connections in turn,
the record FIFO carries the records of each burst of response beats through
the request beats that follow. The histogram takes one record a cycle while
a queue of three items in front of each histogram bank absorbs the misses,
so such streams also need their records to take no more than two words of
one histogram bank in turn (section 8). Records that take more words of one
bank in turn are counted at one record every second cycle or faster. One
random set of twelve connections of 210 measured (run 29) runs at 29.54,
where the request path of one half waits on held banks through the
request beats.

The rates in the table below were measured at five lanes by the bench's rate,
onebank, drops, workload and random runs, as bytes accepted per cycle over
the phase named (run 29).
The windows of 16 connections, of nine after ten, of the streams in pairs
and after other connections, and of the first five dense exchanges are 2,000
beats after 1,000 of warm-up, and those of the four sets of 13 to 15
connections 4,000 beats after 3,000.

====================================================  ========================
Stream                                                Bytes a cycle
====================================================  ========================
4, 5, 8, 9, 10, 12, 20 or 64 connections in turn      32.00
6, 7 or 11 connections in turn                        24.00, 28.00, 29.33
16 connections in turn, exchanges or body beats       30.12
9 connections in turn after 10 others                 32.00
8 connections in turn, two beats each                 32.00
9 connections in turn, two beats each                 32.00
13 connections in bursts of two beats                 32.00
5 connections, one slowed to a beat in nine           32.00
8 connections, two minimum requests or responses a    32.00
beat (0x100 to 0x107)
8 connections sharing ``f[2:0]``, one minimum         32.00
exchange in two beats (0x303 + 8i)
4 or 8 connections, two minimum requests or           32.00
responses a beat, of one parity ``f[1] ^ f[2] ^ f[4]
^ f[5] ^ f[6] ^ f[7]`` (0x1C1, 0x059, 0x27B, 0x38A;
0x242 to 0x245, 0x250, 0x251, 0x256, 0x257)
The same on 0x035, 0x081, 0x092, 0x332, 0x0B3,       32.00
0x3DD, 0x288, 0x381 (six of one parity)
13 to 15 connections, two minimum requests or         32.00
responses a beat, ``in_time`` rising by 1 (four sets)
8 connections in pairs, after 4 others and 200        32.00
quiet cycles
8 connections in pairs, after 4 others, no quiet gap  32.00
12 connections in bursts of two beats                 32.00
9 connections in pairs, after 8 others and 210 quiet  32.00
cycles
16 connections in turn, after 15 others and 210       29.04
quiet cycles
8 in turn, then 6 after two stop                      24.25
The same 8 resuming                                   31.75
4 to 16 active connections interleaved at random      22.98
====================================================  ========================

Counts of 13 to 15, 17 to 19, 24 and 32 connections in turn were measured only
with release 1.0's four lanes (runs 08 and 16) and are not given here. The
bench holds the floor of 32 bytes a cycle on eight and sixty-four connections,
on four after mixed traffic, on nine after ten, on eight in pairs after four
(with and without the quiet gap), on twelve in pairs, on nine in pairs after
eight and on the nine dense-exchange streams, and a floor of 30.11 on sixteen
connections of body beats. Sign-off holds a goal of 32 on every rate figure.

Flow state banks are selected by ``bank = f[1:0] ^ f[3:2] ^ f[5:4] ^ f[7:6] ^
f[9:8]`` of the flow ID ``f``, so regular ID sets (strides of 4, 16 or 64)
spread over the four banks. A longer run of one connection is taken at 8
bytes a cycle, and ``in_ready`` is low while its lane is full, which holds back
the beats behind it. The rate is measured by the bench as bytes accepted per
cycle over a steady window.

4. Parsing
==========

4.1 General rules
-----------------

Each direction of a connection is parsed as a byte stream, independently of
how it is cut into beats. A line ends at a LF byte. Leading CR and LF bytes
before a request line or a status line are skipped. A header line that holds
only CR bytes before its LF is an empty line. Where a byte is called
malformed below, the direction enters the error state (section 4.8), and the
ERRORS counter counts one. An error of the request version or of a header
value is found at the LF that ends its line, and every other error at the
byte that breaks its rule. A line that ``in_fin`` or ``in_open`` ends before
that point counts no error.

4.2 Request line (direction 0)
------------------------------

The request line has three fields separated by one SP each:

=========  =====================================================================
Field      Rule
=========  =====================================================================
method     1 or more bytes up to the first SP. The method is HEAD when the field
           is exactly ``HEAD``.
target     1 or more bytes up to the next SP. Its path is hashed (section 5).
version    the rest of the line, less one CR before the LF when present. It
           must be exactly ``HTTP/1.0`` or ``HTTP/1.1``.
=========  =====================================================================

A LF before the first or the second SP, an empty method or target, or a wrong
version is malformed. The request is complete when the LF of its request line
is parsed, and it then takes the time ``in_time`` of the beat holding that LF.
It is queued or dropped at that point (section 6).

4.3 Status line (direction 1)
-----------------------------

The status line is the version, exactly ``HTTP/1.0`` or ``HTTP/1.1``, one SP,
three decimal digits of which the first is 1 to 5, then SP, CR or LF. Bytes
after that up to the LF are the reason phrase and are not read. Anything else
is malformed. A status of 100 to 199 is interim and 200 to 599 is final. A
response takes the time ``in_time`` of the beat holding the LF of its status
line, and it is paired, skipped or counted at that LF (section 6).

4.4 Header lines
----------------

Header lines follow the start line until an empty line. The name is the bytes
before the first colon. Two names are recognised, compared without regard to
case: ``Content-Length`` and ``Transfer-Encoding``. Any other line, a line
without a colon included, is passed over.

=====================  ========================================================
Header                 Value rule
=====================  ========================================================
Content-Length         SP, HTAB and CR are skipped. The remaining bytes must be
                       1 to 9 decimal digits after leading zeros are removed
                       (a value of only zeros is 0). Otherwise malformed. A
                       later Content-Length replaces an earlier one.
Transfer-Encoding      SP, HTAB and CR are skipped. The message is chunked when
                       the remaining bytes are ``chunked`` without regard to
                       case. Any other value is malformed.
=====================  ========================================================

4.5 Message body
----------------

At the empty line that ends the headers, the body is chosen as below. The
first rule that applies wins.

=====  ========================================================================
Rule   Body
=====  ========================================================================
1      Interim response (1xx): no body. The next status line follows. A status
       of 101 then stops both directions (section 4.8).
2      Final response to a HEAD request, or status 204 or 304: no body.
3      Transfer-Encoding chunked: chunked body (section 4.6).
4      Content-Length: that many bytes. A length of 0 is no body.
5      Request without either header: no body.
6      Response without either header: the body ends at ``in_fin`` of the
       response direction (close-delimited).
=====  ========================================================================

A response counts as a response to a HEAD request only when it is paired with
a queued HEAD request (section 6). When the body ends, the next byte of the
direction starts the next message. CONNECT is not treated apart. Its
response is framed by the rules above, and bytes that follow it as a tunnel
are parsed as HTTP.

4.6 Chunked body
----------------

A chunked body is a sequence of chunks. A chunk-size line holds 1 to 8
hexadecimal digits (either case), then LF, CR, ``;``, SP or HTAB, after which
the rest of the line is not read. No digit, a ninth digit or another byte
after the digits is malformed. A size above 0 is followed by that many data
bytes and then one line that is not read (normally a lone CRLF). A size of 0
ends the chunks, and trailer lines follow until an empty line, which ends the
message. Trailer lines are not interpreted.

4.7 Close-delimited body
------------------------

A close-delimited body takes every byte of the response direction up to and
including the beat with ``in_fin``, and the message ends there.

4.8 Direction states
--------------------

A direction leaves normal parsing in the cases below. Bytes that it receives
afterwards are ignored until ``in_open`` on the connection.

=========  ====================================================================
State      Entered when
=========  ====================================================================
closed     ``in_fin`` ends the direction. A message still open is abandoned.
error      a malformed byte (ERRORS counts one).
stopped    a 101 response ends its headers (both directions), or the response
           direction starts a status line while the connection is marked
           unpaired with no request outstanding (section 6).
=========  ====================================================================

A lane parses one event at most for every 8 bytes: request lines and status
lines are at least 13 bytes long, and a direction produces at most one
request, response or counter step per line.

5. URL Template Hash
====================

The path of a request target is its bytes from the first byte of the target up
to, but not including, the first ``?`` or the SP that ends the target. The path
is split into segments at every ``/``: the bytes before the first ``/`` form the
first segment (empty for a target that starts with ``/``), and the bytes after
the last ``/`` form the last. Each segment ``s`` of bytes ``b[0] .. b[n-1]``
gives the 8-bit value

``v(s) = 0x5A`` when ``n >= 1`` and every byte is a decimal digit, and otherwise
``v(s) = XOR over j of rotl8(b[j], j mod 8)``, which is 0 for an empty segment.

The bucket is ``H`` after the last segment, starting from ``H = 0`` and taking
``H = rotl8(H, 1) ^ v(s)`` for each segment in order, where ``rotl8`` rotates an
8-bit value left. Examples:

=================================  ======
Target                             Bucket
=================================  ======
``/``                              0x00
``/users/42/orders?id=7``          0x46
``/users/977/orders``              0x46
=================================  ======

6. Request Queue and Pairing
============================

Each connection has a queue of up to four outstanding requests and a pairing
summary, updated in the order in which the connection's bytes are parsed. The
summary holds the outstanding count (0 to 4), the head slot, one HEAD flag for
each slot, the dropped count (0 to 7) and the unpaired mark.

6.1 Requests
------------

At the end of a request line, the first rule that applies is taken.

====  =============================================  ==============================
Rule  Condition                                      Action
====  =============================================  ==============================
1     unpaired mark set                              DROPPED counts one
2     dropped count above 0, or 4 outstanding        dropped count rises by 1
                                                     (saturating at 7), DROPPED
                                                     counts one; a HEAD request or
                                                     a count reaching 7 sets the
                                                     unpaired mark
3     otherwise                                      queued in slot (head +
                                                     outstanding) mod 4 with its
                                                     time, bucket and HEAD flag
====  =============================================  ==============================

Requests are dropped from the first one that finds the queue full until the
queue is empty and every dropped request has had its response, so dropped
requests are always younger than queued ones.

6.2 Final responses
-------------------

At the end of a final status line (200 to 599), the first rule that applies is
taken. Interim responses change nothing here.

====  =============================  ==========================================
Rule  Condition                      Action
====  =============================  ==========================================
1     a request outstanding          paired with the head slot's request: one
                                     record (section 7), the head slot advances
                                     and the count falls by 1
2     dropped count above 0          skipped: the dropped count falls by 1,
                                     SKIPPED counts one
3     otherwise                      UNPAIRED counts one
====  =============================  ==========================================

The response direction stops before a status line that starts while the
unpaired mark is set and no request is outstanding, since the framing of the
response that follows is then unknown. The queued requests ahead of a dropped
HEAD request are still paired. The unpaired mark is cleared only by
``in_open``.

7. Records
==========

A record is sent for every paired response, in the order in which the
responses of one connection are parsed. Records of different connections may
leave in any order. The record layout is given below.

=========  =====  =============================================================
Bits       Width  Field
=========  =====  =============================================================
9:0        10     flow ID
17:10      8      template bucket of the request
27:18      10     status code, 200 to 599
59:28      32     latency in ns
60         1      the request was HEAD
61         1      the latency saturated
62         1      requests of this connection were dropped and not yet
                  answered (dropped count above 0 or unpaired mark set)
63         1      0
=========  =====  =============================================================

The latency is ``(t_response - t_request) mod 2^48``, set to ``2^32 - 1`` with
bit 61 when it is larger.

The export FIFO holds 512 records, the one on ``out_data`` included. When it
is full, a new record is lost and LOST counts one, and the histogram still
counts it, so the record stream never holds back the ingress.

8. Histogram
============

Every record adds one to the counter of its bucket and bin. There are 256
buckets of 16 bins. With ``base`` from the CONFIG register, bin 0 counts
latencies below ``2^(base+1)`` ns, bin ``k`` from 1 to 14 counts latencies of at
least ``2^(base+k)`` and below ``2^(base+k+1)`` ns, and bin 15 counts all
latencies of at least ``2^(base+15)`` ns. Counters are 32 bits and saturate at
``2^32 - 1``. The counter of bucket ``b`` and bin ``n`` lies in word
``{b[7:2], n[3:2]}`` of histogram bank ``b[1:0] ^ n[1:0]``, four counters to a
word.

A counter read or write enters the histogram unit in a reserved slot, at most
one every 8 cycles, beside the record taken in the same cycle and behind it.
The slot takes no place of a record at the input, but it takes one cycle of
the unit's dispatch, so while records come every cycle each counter access
costs one record cycle. A counter read sees every update whose
record entered the unit before or with its slot. A counter write sets the
counter, and updates that enter after its slot add to the written value. In
traffic, which updates fall before a read or write is free; with no traffic in
flight, the read sees every record sent.

9. Connections, Lanes and Flow State
====================================

9.1 Lane binding
----------------

A lane has room for three beats, one in its register at the distributor and
two in its own slots, and keeps the state of up to four connections: the one
that it parses and three contexts. A context holds the state of a connection
with a beat waiting in the lane, fetched when that beat arrived, or the
state of a connection that the lane has turned away from. A lane holds a
connection while it has the connection's state, its beat, or a write-back of
its state in flight. Beats are sent in order of arrival, by the first rule
that applies.

====  =========================================  ==============================
Rule  Beat of a connection that                  Goes to
====  =========================================  ==============================
1     a lane holds in its parse register or a    that lane, when it has a free
      context                                    slot (the lane continues from
                                                 its own state)
2     a lane is writing back                     waits until the connection is
                                                 no longer held
3     no lane holds                              a lane with a free slot and a
                                                 free context that was sent no
                                                 other new connection in the
                                                 two cycles before: first one
                                                 holding no connection, then a
                                                 spare one, then one holding
                                                 no beat, then the one with
                                                 fewest beats (lowest number
                                                 on a tie)
====  =========================================  ==============================

While a beat waits, ``in_ready`` stays low for the beats behind it.

The distributor keeps a quiet count for every lane. The count restarts in
each cycle in which the lane's register at the distributor or its slots hold
a beat, the lane is sent a beat, or an ask-back waits, and otherwise counts
up to 3. A lane turns spare in the cycle after one in which its count is 3
and it holds no beat, so at the earliest after four quiet cycles, and
stays spare until it is sent a new connection or its register and both slots
are full. A spare lane can hold as many connections as a full one, for
example when connections send bursts of beats.

A connection is fresh from the beat that brings it into a lane until a
second beat of it arrives at that lane. Every held connection has an age,
which counts ticks of 64 cycles without a beat of the connection, up to 3.
The age restarts at each beat and follows the connection between the parse
register and the contexts. A context is old at age 2 or more, which is 64 to
128 cycles or more after the last beat, and stale at age 3. A lane's clock
runs while it holds a connection that is not stale, in its parse register or
a context.

When a lane turns to another connection, the state that it leaves takes the
context that the new connection frees, so a turn never waits for a
write-back. A lane writes a context back in three cases:

* all three contexts are taken. Of the contexts whose connection has no beat
  in the lane and is not being turned to, the lowest-numbered old one is
  written back. If there is none while the lane holds a fresh connection (in
  a context, or in the parse register while the lane holds a beat), the
  lowest-numbered fresh one is written back, and none is written back until
  a fresh one can be. Otherwise the lowest-numbered one is written back.
  With sixteen connections in turn, fifteen so stay three to a lane, and the
  sixteenth passes through a lane with room and leaves it again.
* the distributor asks for the connection. It does so when a beat of that
  connection finds the holding lane's slots full with beats of more than one
  connection, and another lane is spare, has a free slot and a free context,
  and holds at least two connections fewer than the full lane, or one fewer
  when the last three beats sent went to the full lane, so that the waiting
  beat would be its fourth in a row.
* the distributor asks for the connection after a watch. A beat that waits
  on a full lane on which a beat also waited 33 to 96 cycles before starts a
  watch of one connection of that lane, in turn the waiting one and the one
  sent to the lane before it. At the watched connection's next burst, the
  watch keeps the lanes that are sent no beat in the four cycles before the
  burst and the five after it, and whose beats together with the
  connection's make at most a quarter of the beats up to its following
  burst. When that burst follows a round of the same length, within a
  cycle, and the same beat count, the connection's next burst is held back
  one cycle and the connection is asked for, toward a kept lane that holds
  one recent connection fewer than its own, fewer than three, and was sent
  no beat in the four cycles before. No watch runs while a beat goes to a
  lane under rule 3, once a cycle passes with no beat waiting, or while the
  lanes hold more than ``3 * LANES - 2`` recent connections.

In both ask-backs, connections are counted in the parse register and in
contexts, except those that are stale or marked for write-back, so
connections left idle by earlier traffic do not count. The beat then waits,
as under rule 2, and takes rule 3 once the state is written back, among the
lanes other than the one that wrote it back and with the spare class
narrowed to the lanes that allowed the request. A connection that the lane
parses is written back on this request once the lane has no beat left.
Otherwise the connections stay where they are, because a move holds the
ingress for the state's round trip, and a move to a lane that holds one
connection fewer only swaps the two lanes' loads unless the full lane was
sent more beats in a row than it holds, or the watched move puts the
connection in a gap that the new lane kept for two rounds.

A context chosen for write-back is marked one cycle before its write-back
starts, and from the mark on its connection's beats wait as under rule 2. A
beat sent in the cycle of the mark keeps the state in the lane instead.

A connection stops being held when its state has entered the flow state
store and its events have entered the pairing unit. So a connection's state
is in exactly one place, and its events reach the pairing unit in parse
order.

9.2 Flow state store
--------------------

Flow state lives in four banks of 256 words of 128 bits, bank as in section 3.2
and word ``f[9:2]``. A fetch returns the state within 5 cycles of the beat
entering its lane, with arbitration. Reads win a bank, and write-backs wait in
a write buffer of one entry for each lane that every read searches, so a read
always returns the newest state. After ``rst_n`` every word is cleared, which is
the state of an opened connection. The word layout is given below.

=========  =====  =============================================================
Bits       Width  Field
=========  =====  =============================================================
56:0       57     request direction context
113:57     57     response direction context
116:114    3      outstanding requests, 0 to 4
118:117    2      head slot
122:119    4      HEAD flag of each slot
125:123    3      dropped requests, 0 to 7
126        1      unpaired mark
127        1      0
=========  =====  =============================================================

The contexts hold the parse phase, the line and header lexer state, the
Content-Length digits (BCD) or remaining byte count or chunk size, the URL
hash state, and the flags named in section 4. Their bit layout is given in the
Talc-HPE Implementation Plan, section 2.1.

9.3 Request queue entries
-------------------------

A queued request occupies one 64-bit entry: time in bits 47:0, bucket in 55:48,
HEAD flag in 56, and 0 above. The entry of flow ``f`` and slot ``s`` lies in
word ``f[9:2]``, half ``f[0]``, of bank ``{h, s ^ t}`` of RQ0 to RQ7, where
``h = f[1] ^ s[0] ^ f[2] ^ f[4] ^ f[5] ^ f[6] ^ f[7]`` and ``t = {f[2] ^ f[5]
^ f[7] ^ f[8], f[3] ^ f[6] ^ f[7] ^ f[9]}``. The four slots of one connection
lie in four banks, two in RQ0 to RQ3 and two in RQ4 to RQ7.

10. Registers
=============

Registers are 32 bits at word addresses. Only word transfers (``hsize`` of 2)
at aligned addresses are legal. An illegal size, or an unaligned or unmapped
address, gets the two-cycle ERROR response with no wait state before it. An
access to a core-side register while the core is in reset or in its clearing
sweep also gets the ERROR response, and may take wait states first. STATUS
bit 0 marks the end of the sweep for the AHB side: every core-side access
that starts after STATUS bit 0 has been read as 1 is served, unless ``rst_n``
has fallen since that read, and one that starts earlier may complete with
ERROR. A STATUS read whose address phase falls while ``rst_n`` is low may
return either value of bit 0. Writes to read-only registers are ignored.

Fabric-side registers answer with no wait state. Core-side registers cross to
``clk`` and hold the transfer in wait states until the core answers. At the
rated clocks a core-side transfer takes at most 11 wait states, or 19 for a
HIST counter, before its OKAY or ERROR response. The bounds include a
transfer that directly follows another core-side transfer, and a bus
time-out must allow them. The registers are listed below.

==============  ========  ====  ==========  ==================================
Address         Name      Side  Access      Content
==============  ========  ====  ==========  ==================================
0x0000          ID        fab   RO          0x54414C43
0x0004          STATUS    fab   RO          bit 0: core ready (out of reset and
                                            sweep); bits 11:8: LANES; other
                                            bits read 0
0x0010          CONFIG    core  RW          bits 3:0: base, reset value 10;
                                            other bits read 0
0x0020          BEATS     core  RO, clear   beats accepted
0x0024          RECORDS   core  RO, clear   records made
0x0028          LOST      core  RO, clear   records lost at a full export FIFO
0x002C          DROPPED   core  RO, clear   requests dropped
0x0030          SKIPPED   core  RO, clear   responses skipped for dropped
                                            requests
0x0034          UNPAIRED  core  RO, clear   final responses with no request
0x0038          ERRORS    core  RO, clear   malformed bytes (section 4)
0x4000-0x7FFC   HIST      core  RW          counter of bucket ``haddr[13:6]``,
                                            bin ``haddr[5:2]``
==============  ========  ====  ==========  ==================================

Status counters are 32 bits, wrap, and are cleared by a write of any value.

11. Resets
==========

11.1 Lengths
------------

``rst_n`` must be held low for at least 12 ``clk`` cycles and ``hresetn`` for
at least 4 ``hclk`` cycles, with both clocks running. Each reset enters
through a 2-stage synchroniser in its own domain, whose stages are cleared as
the reset falls and released by its clock. The core reset then passes two
more ``clk`` stages and a third for the core registers, so that no core
register takes the reset from the port (section 11.2). The core's ready flag
falls at the third ``clk`` edge of the reset, at most 2.6 ns after the fall,
and reaches the first stage of its 2-stage ``hclk`` synchroniser within one
core period. The first ``hclk`` edge at least a set-up time later takes it,
and the second stage passes it one ``hclk`` cycle after that, so the AHB
side sees the flag low at most 8.5 ns after the fall. The 12 cycles (10.4
ns) make sure that STATUS bit 0 reads 0 from the release of ``rst_n`` on. The AHB slave leaves
reset 2 ``hclk`` cycles after ``hresetn`` rises, and the core registers 5
``clk`` cycles after ``rst_n`` rises. ``hclk`` may be stopped while no
transfer is in progress and both resets are high.

11.2 Core reset alone
---------------------

A core reset acts in two steps, counted in rising edges of ``clk`` after
``rst_n`` falls, from E1, the first of them. A fall inside the set-up window
of an edge may count from the next edge. ``in_ready``, ``out_valid`` and the
core's ready flag fall at E3, so they may still be 1 at E1, E2 and E3, and a
beat accepted or a record delivered at those edges is handled as in normal
operation. Every other core register takes the reset at E4, and from E4 on no
beat is accepted and no record leaves.

The reset clears every core register: lanes, pairing, export FIFO, status
counters and CONFIG. Records and events in flight at E4 are lost, beats
accepted at E1 to E3 included. After the release, the core clears the flow
state and histogram memories in 256 cycles. Until that sweep ends,
``in_ready`` and ``out_valid`` are 0, STATUS bit 0 is 0, and core-side AHB
accesses complete with ERROR. ``in_ready`` first rises at the 263rd rising
edge of ``clk`` after ``rst_n`` rises clear of such an edge, whether or not a
beat is offered. These are the 2 cycles of the synchroniser, the 3 reset
stages, the 256 of the sweep, and one each for the core's ready register and
the ``in_ready`` register. STATUS bit 0 reads 1 in every read whose address
phase is taken at the fourth rising edge of ``hclk`` after ``in_ready`` first
rises or later, unless ``rst_n`` falls again.

The core answers an AHB access to a core-side register at a ``clk`` edge
only while its registers are out of reset, and takes the answer whole at that
edge. An access answered at E1, E2 or E3 completes with OKAY and its data, or
with ERROR where the fallen ready flag reaches the AHB side first. An access
that the core has not answered by E3 completes with ERROR, never with data
from reset. The fabric side keeps running.

11.3 Fabric reset alone
-----------------------

``hresetn`` returns the AHB slave to idle. From the fall of ``hresetn`` until
the slave leaves reset, ``hreadyout`` is 1 and ``hresp`` is 0, whatever
transfer was in progress. The data of a read in its data phase when
``hresetn`` falls is undefined, since AHB-Lite resets the master with the
slave. A core-side write in its data phase
when ``hresetn`` falls may or may not take effect, and the outcome is free.
The core keeps parsing, and no core register changes otherwise.

The slave takes its first address phase at the third rising edge of ``hclk``
after ``hresetn`` rises clear of such an edge. These are the 2 cycles of the
synchroniser and the edge that samples the transfer. A transfer whose address
phase falls on the first or second of these edges is not taken, and no
register changes. Its data phase shows ``hreadyout`` 1, ``hresp`` 0 and
``hrdata`` 0. The first transfer taken is served normally.

12. Where Requests Meet
=======================

The outcome, or that the order is free, is given below for each place where
two requests can meet on one address or resource.

===========================================  ==================================
Meeting                                      Outcome
===========================================  ==================================
beat of a connection held by a busy lane     section 9.1, rules 1 and 2
read and write-back on one bank              the read wins and sees the newest
                                             state
two write-backs of one connection            the later one replaces the
                                             earlier in the write buffer
request enqueue and response on one RQ word  each sees all earlier operations
                                             in parse order of its connection
two connections sharing an RQ word           both entries kept
two records on one histogram counter         both counted
counter read or write against an update      section 8 (order free in traffic)
CONFIG write against records in flight       records binned after the write
                                             takes effect use the new base;
                                             which ones is free
record arriving at a full export FIFO        record lost, LOST counts one,
                                             histogram counts it
events of two lanes in one cycle             order between connections free
===========================================  ==================================

13. Clock Gating
================

Each lane, the pairing unit, the histogram, the export FIFO and both sides of
the AHB registers run on a gated clock, which is enabled while the unit has
work and while its domain is in reset. The state of a unit does not change in
cycles in which its clock is stopped. The histogram unit has work while a
record is offered or held in its queue or pipeline, while a counter access is
in progress, and during the clearing sweep.

The histogram's reserved slot (section 8) counts only cycles in which the
unit's clock runs. A counter read that starts at the same phase of ``clk``
and ``hclk``, from the same state of the unit, therefore takes the same
number of wait states however long the unit was idle before it. The bench
checks this on reads that follow a core reset, each started at a point where
the edges of the two clocks line up, with idle gaps that differ between two
passes.
