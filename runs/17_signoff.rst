.. ============================================================================
.. 17_signoff.rst : whole sign-off with the lane binding of run 16
.. ============================================================================

Run 17: Whole Sign-off with the New Lane Binding
================================================

``make signoff THREADS=8 SIGNOFF_JOBS=3`` was run in a fresh clone of
commit 9c9cc08, beside the locked limits, with an empty build folder. That
commit holds the lane binding of run 16, the outline held at the one frozen
with the RTL, the banks found by their instance names, the 12-cycle minimum
core reset of the Interface Specification, section 11.1, and the bench of
run 15 with its rate sweep. The flow rebuilt every stage to the ECO
database, the GDS and the views, and every own check passed. The layout
equals that of run 16 (the ECO DEF is the same file). The verdict was SIGNOFF PASS, with no own check failing. The run took
148 minutes, mutants last.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  crossings    7 of 7 items passed, 1418 s
   PASS  slack        42 of 42 items passed, 2610 s
   PASS  ir           2 of 2 items passed, 2724 s
   PASS  bench        16 of 16 items passed, 3163 s
   PASS  gatesim      24 of 24 items passed, 6156 s
   PASS  drc          3 of 3 items passed, 7089 s
   PASS  mutants      2 of 2 items passed, 7696 s
           note: all: set aside by rule, without proof, and redrawn: 8. ...
           note: survivor 24 (all): rtl/talc_lane_class.sv:386: 'alive && s1_hex[i+1]' stuck at 1, ...
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS talc_hpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: SIGNOFF PASS talc_hpe: 28 passed; ..., own checks failing: none

The figures that changed against run 14 are below.

===============================  ==============  ==============
Figure                           Run 14          Run 17
===============================  ==============  ==============
Synthesized cells                114,959         115,318
Placed instances with taps       142,077         143,823
Starting utilisation             66.03%          66.11%
Worst setup, slow corner         +16.2 ps        +14.6 ps
Worst hold, fast corner          +7.3 ps         +7.7 ps
Static drop, VDD and VSS         2.69%, 2.72%    2.62%, 2.63%
Workload power                   101.78 mW       97.77 mW
Mutants caught, all and control  28/30, 19/20    29/30, 20/20
Verdict                          SIGNOFF PASS    SIGNOFF PASS
===============================  ==============  ==============

The bench's rate run gave the figures below on the RTL of this commit. Only
8 and 64 connections and four after mixed traffic carry the floor of 32
bytes a cycle. The figures below 32 stand in the open list.

========================================  ==========
Stream                                    Bytes a
                                          cycle
========================================  ==========
4, 8, 12, 20, 64 connections in turn      32.00
5, 6, 7 in turn                           20.00, 24.00, 28.00
9, 10, 11 in turn                         24.00, 26.67, 29.33
16 in turn                                25.60
Random interleaving of 4 to 16            20.44
Six after two of eight stop, eight back   23.65, 29.90
Eight and nine in pairs of beats          32.00, 24.00
Four after mixed traffic, workload        32.00, 32.00
========================================  ==========

Mutant 106 (the histogram clock gate held open) is now caught by the ahb
run, so control logic rose to 20 of 20. Sign-off set mutant 8 aside by its
own rule and drew another, and mutant 24 still survives (the module-scope
proofs and the bench's chunk-end sections are described in run 15 and in
the tool notes). The drc check sampled 132 of the die's 660 windows, and
no other draw was run on this layout. The RTL match rests on 20,000 random
cycles for 1,254 of 78,232 compare points. The SDC readback of shift mode,
part of ``make views-check``, was not run here, and ``signoff run
--release`` was not run.
