.. ============================================================================
.. 25_fault_mends.rst : reset edges, pairing and histogram rate, lane binding
.. ============================================================================

Run 25: Reset Edges, Event Rate and Lane Binding
================================================

Six faults of the five-lane design (commit a89f3af) were mended in the RTL
and laid out once, in a new run of the whole flow: three at the edge of a
reset and three of the rate. Each has a bench section or check that fails
on a89f3af and passes on the mended RTL.

Faults and mends
----------------

===  ==========================================  ==========================================  ==============================================
No.  Fault on a89f3af                            Mend                                        Test that fails before and passes after
===  ==========================================  ==========================================  ==============================================
1    Dense exchanges (one request and one        Pairing unit in two halves of four RQ       onebank sections 'dense exchanges, two a
     response a cycle) at 27.92 and 29.22        banks, each with its own request and        beat' and '... shared f[1]' (floor 32);
     bytes a cycle: one issue a cycle of each    response paths; bank map turned by          27.92 and 29.22 before, 32.00 and 32.00
     kind, and each request holds its bank for   parities of the word address; events of a   after
     its read and its write                      word being written read no bank; a queue
                                                 of three items in front of each histogram
                                                 bank, which then takes one record a cycle
2    16 connections in turn at 24.55 on a        A full lane writes back an old context      rate section 'rate 16 in turn, body beats'
     steady stream, below the 27.31 listed:      first, else only a fresh one while it       (floor 30.11); 24.54 before, 30.12 after;
     the lane holding four evicted the           holds one; the ask of a lane holding four   the sweep's 16-connection window is now
     connection whose beat came next             is gone                                     steady (24.69 before, 30.12 after)
3    After one set of connections, a new set     The ask-back counts only connections with   rate section 'rate nine in turn after ten'
     stays on an uneven assignment (23.98):      a beat in the last 128 cycles or so         (floor 32); 23.98 before, 32.00 after
     idle contexts count as held                 (ages of 64-cycle ticks)
4    A beat offered at the first clk edge of a   Two more reset stages: in_ready,            make reset-probe: no transfer at an edge
     core reset is accepted and lost             out_valid and the ready flag close at the   where the core sees its reset (fails on
                                                 third edge, the core takes the reset at     a89f3af: beats and records taken at E1);
                                                 the fourth                                  bench port check from the fourth edge
5    HREADYOUT 0 in the first cycle of a         HREADYOUT 1 and HRESP 0 from the fall of    resets sections 'fabric reset across a
     fabric reset                                hresetn, from the synchroniser's clear      read' and '... a write': hreadyout and
                                                                                             hresp at every hclk edge in reset
6    A core reset just before an answer can      The core reset reaches every core           make reset-cone: no register takes an
     end a read with OKAY and a partly cleared   register from a flip-flop, so the 33        asynchronously asserted reset into its next
     value: ack and rdata took the               answer flops decide at one edge             value; on a89f3af it names ack, rdata and
     asynchronously asserted reset                                                           the core clock-gate enables
===  ==========================================  ==========================================  ==============================================

The pairing unit's two halves took the place of one request path and one
response path, each of which had to issue exactly one event a cycle under
dense exchanges, so that every bank conflict was a cycle lost for good. A
bank map turned by the word address alone gave 32.00 on the two streams of
the fault but left other ID sets at 21 to 28; with two halves, pattern A
runs at 32.00 on strides of 1, 2, 4, 5, 8, 16, 32, 64 and 128 and on the
ID sets of the faults (experiment bench, 4,000 cycles after 3,000). With the
pairing unit mended, the histogram became the limit at one record a cycle
(``rec_ready`` low in 49 of 2,048 cycles of the dense section, 31.25 bytes
a cycle): a miss in one bank held the records of all four in s1. The bank
queues bring that to 0.

Tests and checks
----------------

The bench gained a floor that a measured window can carry in its vectors,
in hundredths of a byte a cycle, beside the floor of 32 of the checked
windows. The dense-exchange, sixteen-connection and nine-after-ten
sections are 2,000 beats after 1,000 of warm-up, from a core reset. The
bench's reset port check now judges ``in_ready`` and ``out_valid`` at every
rising edge from the fourth after the fall, and the fabric check judges
``hreadyout`` and ``hresp`` 100 ps after every edge of ``hclk`` and of
``hresetn`` while ``hresetn`` is low. ``make reset-probe`` binds a probe
into the top that fails on any transfer at a ``clk`` edge where the core
registers see their reset, and its self-test fails on a copy whose core
takes the reset with the ports (``tests/faults/core_reset_with_ports.patch``).
``make reset-cone`` traces, in the RTL read by Yosys, every register that an
asynchronously asserted reset reaches through logic alone, and fails on any
that is not reset by it. On a89f3af it names ``u_ahb.u_core.ack``,
``u_ahb.u_core.rdata`` and the enables of the lane, pairing, histogram,
export and AHB core clock gates:

.. code-block:: text

   u_rst_sync.sync_q2: 1 combinational cells, 1 register cells reached
     next stages of the synchroniser: u_rst_sync.assert_q1
   u_hrst_sync.sync_q2: 113 combinational cells, 4 register cells reached
     flip-flop bits reset by it: 36 (u_ahb.u_fabric: read_data, request, state)
     clock gate enable reached, allowed: u_ahb.u_fabric_gate.u_icg
     output port reached: hreadyout, hresp
   check_reset_cone: PASS, 2 synchronisers traced

The binding change took the onebank run's five-lane contexts-full sections
out of the state that the lane probe checks. They were rebuilt: lane 0
takes three connections that stay recent, a newcomer fills its contexts,
and after a quiet gap of 24 cycles the newcomer's second beat is asked
back. A sweep reached the state at every lead from 1 to 200 with that gap,
and at gaps of 16 to 48 cycles. Two sections bring lane 2 to the same
state, and the probe check requires all four. The self-test stretches the
gap of the lead 60 section to 400 cycles.

Mutants
-------

Sign-off's mutation check on the new RTL draws new mutants. Two control
mutants survived the first vectors: 98 (the drops flag of a response taken
from a wait entry of pairing half 0) and 100 (``ctx_full`` ignored by lane
2's park decision). The drops run gained 'drops in one pairing half' and
the onebank run the lane 2 contexts-full sections, and the check then
caught both; on the final vectors it passes its bars in make ci.

Layout
------

The mended netlist has 113,803 instances of 41,358.7 um2 with the macros,
which at 66% needs a die of about 63,800 um2, over the 63,400 um2 of the
outline's limit. The die went back to release 1.0's 212.780 x 297.892 um
(63,386 um2), where it starts at 66.42%, within the flow's tolerance. The
first global route then overflowed by one track of M5 and one of M6 above
the north-west corner of FS2, where FS1's write data, driven from logic near
FS3, crosses to FS1's pin channel:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_068185_ net:_080141_ net:_080159_ net:_084496_
     comment: capacity:3 usage:4 congestion:1
     bbox = (64.4100, 84.3600) - (64.9800, 84.9300) on Layer -

With no M5 share kept back the M5 track cleared, but the M6 edge stayed
over by one at M6 shares of 0.10, 0.08 and 0.05, since the straps over the
macros set its capacity. With that track let through, detailed routing
finished with no DRC marker at +0.1 ps. Cutting two rows at each macro
row's edge in place of one (``macro_halo`` 2.0) gives those wires a free
strip, and the global route then had no overflow. The first layout also
carried an exception from ``hresetn`` to HREADYOUT and HRESP, through the
fabric synchroniser's clear; sign-off's early run found that it matched no
path, and it was taken out (the layout came out the same).

=====================================  ==================  ==================
Figure                                 Run 23 (a89f3af)    Run 25
=====================================  ==================  ==================
Synthesized cells                      108,062             113,803
Pairing unit, histogram cells          6,956, 5,699        11,107, 6,415
Instances without taps, placement      118,443             125,090
Instances without taps or fill, ECO    135,402             139,743
Die (um)                               210.944 x 295.192   212.780 x 297.892
Starting utilization                   66.03%              66.42%
Setup, slow corner, after the ECO      +3.6 ps             +0.2 ps
Hold, fast corner, after the ECO       +10.1 ps            +7.8 ps
Global route overflow, router DRC      0, 0                0, 0
SLVT share of logic cells              20.0%               22.7%
Scan flops in 16 chains                24,984              26,721
=====================================  ==================  ==================

The worst setup paths stay in the lanes' state loop
(``g_lane[4].u_lane.u_class.cl_digits[0]`` to ``park_state[1]``, +0.16 ps).
No path of the pairing unit or the histogram is among the worst.

What failed or was not run
--------------------------

- ID sets that put every busy connection in one pairing half still lose
  rate under dense exchanges (about 74% of the events on 0x000, 0x100,
  0x200 and 0x300; 23.29 bytes a cycle on 0x1C1, 0x059, 0x27B and 0x38A
  on the experiment bench), and four words of one histogram bank taken in
  strict turn are counted at 0.50 records a cycle. Section 3.2 states both
  conditions. Neither has a bench section.
- The 16-connection rate is 30.12, above the 27.31 listed before but below
  32, and the random interleaving fell to 22.72 (24.95); both stay goal
  rows of ``signoff/pending``.
- A lane's clock now runs up to about 192 cycles after its last beat, while
  it holds a connection that is not stale.
- The flow's setup margin is +0.2 ps.
