.. ============================================================================
.. 09_release_lane.rst : lane choice after a requested write-back
.. ============================================================================

Run 09: Lane Choice After a Requested Write-back
================================================

With the lane contexts of run 08 and the pairing wait entries of run 07
together, every bench run passed but the last section of ``test=rate``,
four connections in turn after twelve in random runs of one to three beats,
which gave 9.14 bytes a cycle against 32. Each change alone had given 32.00
there.

Cause
-----

The distributor, the four lanes and the pairing unit were traced cycle by
cycle in a simulator build of the bench, made as sign-off makes it with a
monitor bound to the top and kept outside the project. From cycle 5,700 to
the failure at cycle 7,286 the ingress took a beat in 28% of the cycles,
and the head beat waited on a requested write-back in 1,130 of those 1,586
cycles.

Connections 0x100 and 0x10D had both been left in lane 0 by the mixed
traffic. Each time a beat of one found lane 0 full with beats of both, the
distributor asked lane 0 to write that connection back. The lane finished
its three beats, parked the connection and wrote it back in one cycle. The
beat then took rule 3, and lane 0, just drained, was the lowest-numbered
lane with no beat, so the connection went back to it. Lane 1, which held
two idle connections from the mixed traffic, was passed over. One cycle of
this is below (beats counts the copy register and both slots).

=====  ====================  ============  ========================  ======
Cycle  Head beat             ``in_ready``  Lane 0                    Lane 1
=====  ====================  ============  ========================  ======
6404   0x10D, release asked  0             3 beats, parses 0x10D     idle
6415   0x10D, waits          0             no beat, parses 0x100     idle
6417   0x10D, waits          0             writes 0x10D back         idle
6418   0x10D, sent           0             chosen by rule 3          idle
6419   0x11A                 1             1 beat, fetches 0x10D     idle
=====  ====================  ============  ========================  ======

This repeated 76 times, every 21 cycles for six beats, which is the 9.14
bytes a cycle measured. From the start of the mixed traffic (cycle 4,550)
to the failure, every write-back lasted one cycle, no request at a lane's
head was held by the pairing unit's order rule, no valid response in s1
waited on an older request, and no event FIFO was full. Neither order rule
took part.

A trace of the lane change alone shows the same return to the releasing
lane during the mixed traffic (connection 0x168 three times to lane 0),
but there 0x100 and 0x10D were left in different lanes. The pairing unit
takes events in other cycles, which moved the mixed traffic's beats and so
where the four connections were left.

Fix
---

Rule 3 now passes over the lane that was asked for the write-back, for the
beat that waited on it (Interface Specification, section 9.1). The lane
that wrote a connection back is known from the distributor's release
register, so the choice gains one gate input from a register. An assertion
in the distributor checks that such a beat never goes back to that lane.
On the RTL without the fix it failed in ``test=rate`` at 1,156 ns, in the
sixty-four connection section, and with the fix it holds in every run.

Bench
-----

``signoff run signoff/talc_hpe.toml --only lock,design,bench`` passed 16 of
16 items, with all twelve runs taking 2.8 s of simulation together. The
figures are below.

===================================  ===========  ===========
Figure (bytes a cycle)               Merge        Run 09
===================================  ===========  ===========
workload, four connections           32.00        32.00
rate, eight connections              32.00        32.00
rate, sixty-four connections         32.00        32.00
rate, four after mixed traffic       9.14         32.00
export                               32.00        32.00
ahb readout                          32.00        32.00
one bank, stride of four             23.27        23.27
one bank, shared under the XOR       19.85        19.85
segments, two and four               8.36, 8.32   8.36, 8.32
===================================  ===========  ===========

Synthesis and placement
-----------------------

At the default effort, synthesis of the fixed RTL estimated a miss of 166
ps, against 102 ps for the merge, on a path in lane 1's scan tables that
the fix does not reach. Synthesis then stopped aiming at the clock, and the
placed func WNS fell to -85.3 ps. Synthesis now runs at high effort, which
gave the figures below. Each mode is timed at the slow corner as sign-off
times it.

=======================  ============  ============  ============
Item                     Merge         Fix, default  Fix, high
=======================  ============  ============  ============
Synthesized cells        122,906       120,964       114,959
Func setup WNS, placed   -20.7 ps      -85.3 ps      -0.3 ps
Func setup TNS, placed   -722 ps       -43,472 ps    -0.8 ps
Shift setup WNS, placed  +550.2 ps     +588.8 ps     +537.8 ps
Hold WNS, placed         +22.1 ps      +15.8 ps      +19.7 ps
=======================  ============  ============  ============

.. code-block:: text

   count_cells: PASS, SLVT 13.4% of 114941 standard cells, limit 25%
   stage           9_place
   mode            func
   setup_wns_ps    -0.3
   setup_tns_ps    -0.8

The worst func paths still run from ``cur_state`` through the parse step
back into ``cur_state`` and ``park_state`` in lane 2.

Open points
-----------

* The mixed traffic itself still moves some connections back and forth.
  Connection 0x141 moved between lanes 0 and 1 five times, since rule 3 picks
  any other lane with room and may pick one where the connection again
  shares its slots. That traffic is not measured.
* The streams of five to eleven and sixteen connections in turn (run 08)
  were not measured again.
* Not run: gate-level simulation, coverage, mutants, the equivalence proof,
  and the stages after placement.
