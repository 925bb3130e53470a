.. ============================================================================
.. 13_signoff.rst : whole sign-off from a clean checkout
.. ============================================================================

Run 13: Whole Sign-off from a Clean Checkout
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=3`` was run in a fresh clone of
commit c275b04, beside the locked limits, with an empty build folder. It
rebuilt every stage from synthesis to the ECO database and the GDS in about
seven minutes, wrote the hand-off views, ran the project's own checks, and
then ran ``signoff run signoff/talc_hpe.toml -j 3 --record`` in both modes
at every corner. The verdict was SIGNOFF PASS, with no own check failing.
The layout equals that of run 11: every figure that the run recorded in
``runs/signoff.csv`` is the same as in run 12.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  crossings    7 of 7 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  macros       11 of 11 items passed, 2239 s
   PASS  power        4 of 4 items passed, 2336 s
   PASS  coverage     3 of 3 items passed, 2450 s
   PASS  bench        16 of 16 items passed, 2658 s
   PASS  electrical   13 of 13 items passed, 2794 s
   PASS  parasitics   3 of 3 items passed, 2796 s
   PASS  slack        42 of 42 items passed, 2801 s
   PASS  corners      11 of 11 items passed, 2802 s
   PASS  ir           2 of 2 items passed, 3070 s
   PASS  rtl          7 of 7 items passed, 3955 s
   PASS  routing      6 of 6 items passed, 4396 s
   PASS  gatesim      24 of 24 items passed, 4485 s
   PASS  drc          3 of 3 items passed, 6137 s
   PASS  mutants      2 of 2 items passed, 6892 s
   PASS  exceptions   3 of 3 items passed, 7136 s
   PASS  constrained  19 of 19 items passed, 7137 s
   PASS  clocks       16 of 16 items passed, 7137 s
   PASS  sdc          23 of 23 items passed, 7137 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS talc_hpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: SIGNOFF PASS talc_hpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record, own checks failing: none

The own checks passed: floorplan, IR feed points, route (no DRC marker, no
unrouted net, no open supply pin, no illegal macro, slow setup +5.1 ps and
fast hold +8.3 ps in the flow's view), clock report, four-state reset run,
SLVT share (23.0% of logic cells), abstract (M1 to M7 only), scan shift
through all 16 chains (24,804 flops, 3,360 shifts), scan_en tree (27,995
enable pins over 1,679 repeaters), and the equivalence run of the ECO
netlist against the RTL (2,501 points, 59 s).

Figures
-------

The sign-off figures of this run are listed below.

===============================  ==============  ==============
Figure                           Run 12          Run 13
===============================  ==============  ==============
Worst setup, slow corner         +16.2 ps        +16.2 ps
Worst hold, fast corner          +7.3 ps         +7.3 ps
Power, sustained workload        101.78 mW       101.78 mW
Static drop, VDD and VSS         2.69%, 2.72%    2.69%, 2.72%
Mutants caught, all and control  27/30, 18/20    27/30, 19/20
Verdict                          FAIL (ir rows)  SIGNOFF PASS
===============================  ==============  ==============

What the run left out
---------------------

The run's own notes say what it did not judge, and they stand as limits of
this sign-off:

* drc ran the kit's deck on 132 of the die's 660 windows of 10 um, and
  213,158 markers in 15 rules that stock blocks also break were not judged.
* rtl proved all but 1,254 of 78,160 compare points. Those rest on 20,000
  random cycles (lane scan-table registers such as ``after_dend``).
* One set of RC rules serves the slow and the fast corner, and paths that
  touch the SRAM macros rest on their typical timing views.
* Power and IR drop are estimates, since the macros' power is the stated
  3.0 mW and 1.8 mW, and the activity comes from a run without cell delays.
* equiv and rtl compared the design with ``scan_en`` at 0. The scan outputs
  are covered by the project's scan shift simulation.

The new bench section of the onebank run (a lane idle with all three
contexts taken while the distributor asks for the connection that it
parses) caught mutant 100, so the control mutants went from 18 to 19 of 20.
Survivors 8, 19, 24 and 106 remained.
