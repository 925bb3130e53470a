.. ============================================================================
.. 27_pairing_binding.rst : pairing halves by slot, run ask-back, new layout
.. ============================================================================

Run 27: Pairing Halves by Slot and the Run Ask-Back
===================================================

Two rate faults of commit e91a9e1 (five lanes) were mended in the RTL and
laid out once in a new run of the whole flow. Each has a bench section that
fails on e91a9e1 and passes on the mended RTL.

Faults and mends
----------------

===  ==========================================  ==========================================  ==============================================
No.  Fault on e91a9e1                            Mend                                        Test that fails before and passes after
===  ==========================================  ==========================================  ==============================================
1    Dense exchanges whose busy connections      Bank bit 2 takes slot bit 0, so every       onebank sections 'dense exchanges, halves
     fall in one request queue half run on one   connection's slots alternate between the    4/0', '... 8/0' and '... 2/6' (floor 32);
     request and one response path (23.28 on     halves; a response taken while the other    23.27, 20.08 and 26.28 before, 32.00, 32.00
     0x1C1, 0x059, 0x27B, 0x38A; 20.08 on        half holds an unissued response of its      and 32.00 after
     eight connections of one parity)            connection is marked behind and waits for
                                                 it; the record FIFO holds eight
2    Eight connections in pairs after four       The ask-back may take a spare lane with     rate section 'rate eight in pairs after four'
     others stay on a placement that sends one   one connection fewer when the waiting beat  (floor 32); 26.95 before, 32.00 after
     lane four beats in a row (26.95), since     would be the fourth in a row sent to the
     the ask-back needs a spare lane with two    full lane
     connections fewer
===  ==========================================  ==========================================  ==============================================

With the halves by slot, half 0 and half 1 each issued about half of the
events of the four-connection stream, and the limit moved to the record
stream, which carries one record a cycle with no spare cycle. Six FIFO
entries less the records in flight held back responses on bank conflicts
(31.98 bytes a cycle on 0x242 to 0x257 over 4,000 cycles, 31.70 over
8,000); eight entries give 32.00 on both windows. On the experiment bench
(dense exchanges, ``in_time`` rising by random powers of two, 4,000 cycles
after 3,000 of warm-up, five lanes) the random ID sets below ran as shown.
The bench is not part of the project.

==========================  ======================  ======================
Random sets (12 each)       e91a9e1                 Run 27
==========================  ======================  ======================
4 connections               not run                 12 at 32.00
5 connections               7 at 32.00, 27.82 min   11 at 32.00, 31.96
8 connections               4 at 32.00, 23.27 min   11 at 32.00, 31.99
9 connections               not run                 11 at 32.00, 31.98
10 connections              not run                 12 at 32.00
12 connections              none at 32.00, 26.50    5 at 32.00, 31.14 min
==========================  ======================  ======================

The distributor counts the beats that it sends in a row to one lane, up to
three. A second candidate, which allowed the one-fewer move to any full
lane that had emptied within 32 cycles, mended the fault after gaps of 50
to 400 cycles but lowered the random interleaving to 20.17, and one that
counted three of the last five beats lowered it to 22.14; the rule kept
raised it to 23.15. Over 60 random pair streams after earlier traffic the
rule kept ran faster in 20, slower in 6 and equal in 34, with no ask-back
in a steady window. Eight in pairs after four with no quiet gap stays at
28.44, where one lane gets four of six consecutive beats, and twelve in
pairs run at 30.72 from a reset; both are measured by the random run and
stand as goal rows in ``signoff/pending``.

Layout
------

The mended netlist has 114,107 instances of 40,927.3 um2 of cells (pairing
unit 11,822, 715 more than in run 25). In the outline's 63,386 um2 it would
have started at 66.51% with the core margin of 1.08 um, outside the flow's
tolerance, so the margin became 0.54 um: the core is 211.68 x 296.73 um
(62,811.8 um2) and the netlist starts at 65.93%. Global route then
overflowed two single M3 edges in the band by a track at 32% use of M3, and
M3 keeps back no share now. The routed layout missed setup by 4.6 ps on
lane 1's state loop, and the ECO's sizing made it -7.0 ps after the changed
nets were routed again:

.. code-block:: text

   1137.40   data arrival time   (cur_state[1] to park_state[29], lane 1)
   clock network delay (propagated)   launch 352.59, capture 296.52
   -6.98     slack (VIOLATED)

The ECO stage now swaps the cells on the worst path into each end within
5 ps of a miss to their SLVT twins first, and keeps the wires of cells that
changed only their threshold flavour:

.. code-block:: text

   eco: worst setup -4.6 ps, worst hold 3.0 ps
   eco: 185 cells on the worst paths took their SLVT twin, worst setup 0.7 ps
   eco: 25 cells changed, 50 nets rerouted

=====================================  ==================  ==================
Figure                                 Run 25              Run 27
=====================================  ==================  ==================
Synthesized cells                      113,803             114,107
Instances without taps, placement      125,090             125,010
Instances without taps or fill, ECO    139,743             139,893
Core (um)                              210.600 x 295.650   211.680 x 296.730
Starting utilization                   66.42%              65.93%
Setup, slow corner, after the ECO      +0.2 ps             +0.7 ps
Hold, fast corner, after the ECO       +7.8 ps             +9.5 ps
Global route overflow, router DRC      0, 0                0, 0
SLVT share of logic cells              22.7%               17.8%
=====================================  ==================  ==================

The figures are those of the flow at THREADS=8 on the layout inputs of
commit dcc98ad, in a build folder that redid each stage whose inputs had
changed since commit 88f97b1; make ci then passed on it. The clean build of
``make signoff`` (run 28) gave the same synthesis and placement reports.

What failed or was not run
--------------------------

- Dense exchanges on some random sets of 5 to 12 connections stay just
  below 32 (31.14 to 31.99), and on two of 30 sets of twelve connections
  with every record on one counter, a review bench gave 30.72 and 31.34;
  the cause was not isolated.
- Pairs after earlier traffic: with a quiet gap of 0 to 150 cycles the
  fault's stream stays at 28.44, and 15 of 40 random pair streams after
  earlier traffic ran at 28.44 to 30.81 on the review's bench. A one-fewer
  move in warm-up can leave such a placement (28.44 against 30.12 on one
  stream).
- The flow's setup margin is +0.7 ps, on lane 1's state loop.
- Four lanes were not measured; the design has five.
