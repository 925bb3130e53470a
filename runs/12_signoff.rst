.. ============================================================================
.. 12_signoff.rst : whole sign-off run on the layout of run 11
.. ============================================================================

Run 12: Whole Sign-off on Run 11
================================

``make signoff THREADS=8 SIGNOFF_JOBS=3`` was run on commit de99dcb, whose
layout is that of run 11 and whose RTL is frozen at commit fdad833. It
rebuilt nothing, ran the project's own checks and the hand-off views, and
then ``signoff run signoff/talc_hpe.toml -j 3 --record`` in both modes at the
slow, typical and fast corners. The report's lines for each check are
quoted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 64 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 801 s
   PASS  crossings    7 of 7 items passed, 1229 s
   PASS  electrical   13 of 13 items passed, 1985 s
   PASS  parasitics   3 of 3 items passed, 1989 s
   PASS  slack        42 of 42 items passed, 1996 s
   PASS  corners      11 of 11 items passed, 1996 s
   PASS  bench        16 of 16 items passed, 2157 s
   PASS  equiv        6 of 6 items passed, 2274 s
   PASS  coverage     3 of 3 items passed, 2423 s
   PASS  power        4 of 4 items passed, 2862 s
   PASS  macros       11 of 11 items passed, 3045 s
   FAIL  ir           2 of 4 items passed, 3310 s
   PASS  rtl          7 of 7 items passed, 3738 s
   PASS  routing      6 of 6 items passed, 4298 s
   PASS  gatesim      24 of 24 items passed, 5540 s
   PASS  exceptions   3 of 3 items passed, 6557 s
   PASS  constrained  19 of 19 items passed, 6558 s
   PASS  clocks       16 of 16 items passed, 6558 s
   PASS  sdc          23 of 23 items passed, 6558 s
   PASS  drc          3 of 3 items passed, 6852 s
   PASS  mutants      2 of 2 items passed, 7388 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL talc_hpe (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed: floorplan, IR feed points, route (no DRC marker, no
unrouted net, no open supply pin, no illegal macro, slow setup +5.1 ps and
fast hold +8.3 ps in the flow's view), clock report, four-state reset run,
SLVT share (23.0% of logic cells), abstract (M1 to M7 only), scan shift
through all 16 chains, scan_en tree, and the equivalence run of the ECO
netlist against the RTL (2,501 points, 78 s).

Figures
-------

The sign-off figures of this run are listed below.

===============================  ==============  ==============
Figure                           Run 06          Run 12
===============================  ==============  ==============
Worst setup, func, slow corner   +19.7 ps        +16.2 ps
Worst hold, fast corner          +6.7 ps         +7.3 ps
Static drop, VDD                 7.26%           2.69% (18.9 mV)
Static drop, VSS                 6.91%           2.72% (19.0 mV)
Bench runs passing               8 of 11         12 of 12
Gate-level runs passing          8 of 12 items   24 of 24 items
===============================  ==============  ==============

Open after this run
-------------------

The two IR rows of ``signoff/pending`` still stood when the run started, so
``ir`` failed on them alone ("nothing fails under the pending row ... remove
the row"), and they were removed afterwards. The item's own figures meet the
limit (2.69% and 2.72% against 3%), fed only at the 176 VDD and 184 VSS M7
strap ends on the north and south edges. Every other item passed or was
not applicable (no antenna rules in the kit, no frozen, rebuilt, level or
fault entries), and ``record`` wrote 25 figures to ``runs/signoff.csv``. The
mutants of this run were the same as in CI: 27 of 30 and 18 of 20 caught,
with survivors 8, 19, 24, 100 and 106 left (listed in the README).

Not run after the removal: ``ir`` alone again, so SIGNOFF PASS has not been
seen on this layout. The run took 123 minutes on 3 jobs, mutants last.
