.. ============================================================================
.. 06_first_signoff.rst : first whole sign-off run
.. ============================================================================

Run 06: First Whole Sign-off
============================

``signoff run signoff/talc_hpe.toml -j 4`` was run once on the layout of run
05 (commit bddc240, with the IR feed points of commit 14f9f5b), in both
modes at the slow, typical and fast corners. The lines of the report for
each check are quoted below as far as the run had reached when this record
was written.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   ERROR coverage     1 of 2 items passed
   PASS  design       14 of 14 items passed
   FAIL  structure    5 of 6 items passed
   PASS  grid         7 of 7 items passed
   FAIL  crossings    1 of 2 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  bench        12 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   ERROR mutants      0 of 1 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   FAIL  gatesim      8 of 12 items passed
   FAIL  ir           0 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       runs/signoff.csv is not written yet
   SIGNOFF FAIL talc_hpe (not signed off): 21 passed; failed: coverage,
     mutants, gatesim, structure, crossings, ir, record; open: bench
   N/A   antenna      the kit has no antenna rules

Setup, hold, recovery, removal, gating and pulse width are met in both modes
at every corner with extracted parasitics, and the final netlist is proved
equal to the synthesized netlist and to the RTL.

Failures, causes and fixes
--------------------------

=============  ==========================================  ==========================================
Item           Cause                                       Fix or state
=============  ==========================================  ==========================================
coverage       the bench failed to build with coverage     bench starts its parallel resets without
               (a fork sync variable was undeclared)       fork-join; coverage then needs every run
                                                           to pass, so it stays open
structure      ``htrans[0]`` is unread                     listed with its reason
crossings      no entries                                  the synchronizers, reset synchronizers and
                                                           qualified handshake data are listed
mutants        the rate run fails with no mutant on        open until the rate, export and ahb runs
                                                           pass
gatesim        the synthesized netlist's bench did not     build fixed as for coverage; the final
               build; the final netlist fails the same     netlist's three misses are those of the
               three runs as the RTL                       RTL and stay open
ir             7.26% on VDD, 6.91% on VSS, at the export   open: the grid was sized for a feed along
               macros in the middle of the band            the straps, and must be rebuilt for a
                                                           feed at the strap ends only
=============  ==========================================  ==========================================

The IR check was fed at the 40 strap ends of each supply on the north and
south edges, where the chip's M7 grid meets the block. The current of the
logic band then crosses about 90 um of M7 over a macro row before it
reaches a strap end. The grid's track shares, as the power grid stage
reported them, are below.

=====  ==========  ==============
Layer  Band        Macro rows
=====  ==========  ==============
M6     13.0%       26.0%
M7     11.7%       18.4% (south)
=====  ==========  ==============

The band is well below its quarter of M6 and M7, so wider or denser straps
there are the next step, together with M6 straps that carry the current to
more strap ends.

With their new entries, ``--only structure,crossings`` was run again on the
same layout:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed

The run took 81 minutes on 4 jobs. The record check fails because the
figures were not yet written to runs/signoff.csv, which a run with
``--record`` does; that run is still to be made.
