.. ============================================================================
.. 29_dense_binding.rst : pairing issue past s1, watched move, core at die edge
.. ============================================================================

Run 29: Pairing Issue Past s1, the Watched Move and the Core at the Die Edge
============================================================================

Two rate faults of commit 444b880 (five lanes) were mended in
the RTL and laid out once in a new run of the whole flow. Each has bench
sections that fail on 444b880 and pass on the mended RTL, but for one input
of the second fault, which stays open.

Faults and mends
----------------

===  ==========================================  ==========================================  ==============================================
No.  Fault on 444b880                            Mend                                        Test that fails before and passes after
===  ==========================================  ==========================================  ==============================================
1    Dense exchanges on 13 to 15 connections     The oldest wait entry issues in place of a  drops sections 'dense exchanges, set 1' and
     in turn, ``in_time`` rising by 1, run at    waiting s1 event of its kind (a response    'set 2', workload sections 'set 3' and
     31.77, 30.53, 30.27 and 31.38: a response   only of another connection than s1's); the  'set 4' (floor 32); 31.77, 30.54, 30.25 and
     held in s1 on a bank or behind the other    record FIFO holds 16 entries in place of 8  31.36 before, 32.00 on all four after
     half stops its half, and the record FIFO
     runs empty over the request beats
2    Placements whose bursts crowd one lane      A second wait on a crowded lane starts a    random sections 'rate eight in pairs, no
     stay (28.44 for eight in pairs right after  watch of one of its connections, which is   gap', 'rate 12 in pairs' and 'rate nine in
     four, 30.72 for twelve in pairs, 28.80 for  moved into a lane that kept a gap at its    pairs after eight' (floor 32); 28.44, 30.72
     nine in pairs after eight): the ask-back    place in two rounds of equal length and     and 28.80 before, 32.00 after. 'rate sixteen
     needs two connections fewer, or a fourth    holds one connection fewer (Interface       after fifteen' stays at 29.04 against 30.12
     beat in a row                               Specification, section 9.1)                 from a reset (measured only, open)
===  ==========================================  ==========================================  ==============================================

With N connections in turn that alternate request and response beats, the
responses arrive in bursts of N beats every 2N cycles and the record FIFO
drains one record a cycle, so the records of each burst must carry the
stream through the N request beats that follow. On the 14-connection set
0x25F to 0x299, half 0's s1 response waited 345 of 4,000 cycles on a behind
mark and 415 on a held bank with only the response issue past s1, and the FIFO ran
empty 136 cycles (30.89). Sixteen entries alone gave 32.00 on the four sets;
with both, random sets ran as below (experiment bench, not part of the
project, dense exchanges, 4,000 cycles after 3,000, five lanes, the pairing
mend on the distributor of 444b880, rates below that of section 3.2 counted
as short).

==================================================  ==========  ==========
Random sets                                         444b880     Run 29
==================================================  ==========  ==========
480 sets of 4 to 15, ``in_time`` rising by 1        18 short    none short
420 windows of 8 to 15, two ``in_time`` patterns    61 short    2 short
==================================================  ==========  ==========

The two short windows are one set of twelve (0x241, 0x200, 0x314, 0x1FF,
0x381, 0x302, 0x395, 0x1EB, 0x20A, 0x026, 0x344, 0x2C1) at 29.54, whose
request path in one half waits on held banks in the request beats, so the
round takes 26 cycles in place of 24; this was not mended. A record FIFO
of 12 entries left one more set short (30.97 on fifteen connections) and
synthesized larger than 16, whose pointers wrap at a power of two.

The watched move mends the three inputs of fault 2 that it names, with two
to five ask-backs in all and none in the measured windows. Over 90 random
streams of 8 to 10 connections in pairs after 2 to 12 others, 27 ran below
what the same set gives from a reset on 444b880 and 10 after the mend; they
need a move of two connections at once. Sixteen connections after fifteen
(29.04) are not mended: there the connection that passes through a lane is
sent by rule 3 just ahead of that lane's own, and the watch is off while the
lanes hold more than 13 recent connections, since allowing it there lowered
twenty connections in turn to 29.6. With ``LANES = 4``, nine in pairs after
eight stay at 22.14 against 24.01 from a reset. The random interleaving went
from 23.15 to 22.98, from moves in earlier sections of the rate run; on 16
random interleavings from a reset both designs give the same figures.

The readout case of fault 1 (histogram reads with ``out_ready`` at 0) was
not reproduced on the experiment bench: back-to-back reads of random
counters with gaps of 0 to 8 ``hclk`` cycles gave 32.00 on 444b880 and on
the mended design.

Layout
------

The mended netlist has 118,131 cells of 41,551.8 um2 (pairing unit +472
um2, distributor +152 um2). It would start at 66.78% in the core of run 27
and 66.63% with a margin of 0.27 um, outside the floorplan check's 66% +-
0.5, and the outline is at its area limit, so the core now fills the die
(212.76 x 297.81 um, 63,362.1 um2) and the netlist starts at 66.34%. A
record FIFO of 8 entries would have kept the core of run 27 (66.44%, +3.4
ps after the ECO stage), at the cost of the random sets above.

With the core at the die edge the M6 straps ran beside 14 of the west M6
ports:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:in_time[17] net:VSS
           bbox = (0.0830, 114.0480) - (0.1440, 114.0800) on Layer M6

Moving the straps by 0.27 um cleared the ports but put them across other
M6 tracks, and global route overflowed by one track with 634 tracks over
115% at placement. The straps now keep their tracks and are cut back 0.27
um inside the west and east die edges, with the port shapes that pdngen
had left on their ends (98 shapes). The IR feed points were regenerated.

=====================================  ==================  ==================
Figure                                 Run 27              Run 29
=====================================  ==================  ==================
Synthesized cells                      114,107             118,131
Instances without taps, placement      125,010             128,957
Instances without taps or fill, ECO    139,893             145,163
Core (um)                              211.680 x 296.730   212.760 x 297.810
Starting utilization                   65.93%              66.34%
Setup, slow corner, after the ECO      +0.7 ps             +5.8 ps
Hold, fast corner, after the ECO       +9.5 ps             +10.0 ps
Global route overflow, router DRC      0, 0                0, 0
SLVT share of logic cells              17.8%               19.8%
=====================================  ==================  ==================

The worst setup path after the ECO runs from lane 1's event FIFO through
the pairing unit's lane arbitration to lane 3's event FIFO (+5.83 ps). The
figures are those of the flow at THREADS=6 on the layout inputs of commit
f478441, in a build folder that redid each stage whose inputs had changed.

The sign-off of that commit (run 30) found four pins over the slew limit
at the slow corner, hold buffers (HB1xp67) that drive flow store macro
pins over a long wire:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst hold46164/Y 0.4693 ns (at most 0.32),
        hold51779/Y 0.4607 ns (at most 0.32)

The flow's ECO stage did not look at slew. Since commit 638a981 it counts
the pins over their limit and repairs their nets before setup and hold. On
the build above the same four pins were over; four cells were resized and
two buffers added, none was over after, and setup (+5.8 ps), hold (+10.0
ps), overflow and router DRC (0) stayed as they were (31 cells changed, 76
nets rerouted).
