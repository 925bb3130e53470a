.. ============================================================================
.. 30_signoff.rst : make signoff of run 29 from a clean checkout
.. ============================================================================

Run 30: Sign-off from a Clean Checkout
======================================

``make signoff`` ran on a fresh clone of commit ae82c6e (the RTL, bench,
constraints, layout and sign-off configuration of run 29) with an empty
build folder, from 02:56 to 05:53 UTC. It rebuilt synthesis and the flow at
THREADS=8, ran every own check of the sign-off target (all passed) and then
``signoff run signoff/talc_hpe.toml -j 4 --record``. The lock was compared
with a link to the locked limits beside the clone. The run ended SIGNOFF FAIL: 25 checks passed, the electrical and IR checks failed, and the goals check is open on the nine rate figures that ``signoff/pending`` lists.
Under the release bars an open item fails, so this run signs nothing off,
and release 1.0 stays the released design.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  crossings    7 of 7 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 553 s
   PASS  bench        16 of 16 items passed, 1256 s
   FAIL  electrical   11 of 13 items passed, 1874 s
   PASS  parasitics   3 of 3 items passed, 1878 s
   PASS  slack        42 of 42 items passed, 1888 s
   PASS  corners      11 of 11 items passed, 1889 s
   PASS  macros       11 of 11 items passed, 2327 s
   PASS  coverage     3 of 3 items passed, 2420 s
   PASS  power        4 of 4 items passed, 3309 s
   PASS  rtl          7 of 7 items passed, 3906 s
   FAIL  ir           0 of 2 items passed, 4631 s
   PASS  exceptions   3 of 3 items passed, 6207 s
   PASS  constrained  19 of 19 items passed, 6209 s
   PASS  clocks       16 of 16 items passed, 6209 s
   PASS  sdc          23 of 23 items passed, 6210 s
   PASS  gatesim      24 of 24 items passed, 6932 s
   PASS  routing      6 of 6 items passed, 7238 s
   PASS  drc          3 of 3 items passed, 8252 s
   PASS  mutants      2 of 2 items passed, 8526 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        29 of 38 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       57 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL talc_hpe (not signed off): 25 passed; failed: ir, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Failures and their mends
------------------------

Electrical: four pins over the slew limit at the slow corner, in both
modes. They are hold buffers (HB1xp67) that the clock tree stage's hold
repair placed on flow store macro inputs, which drive a long wire to the
macro pin:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst hold46164/Y 0.4693 ns (at most 0.32),
        hold51779/Y 0.4607 ns (at most 0.32)

The flow's ECO stage did not look at slew. Since commit 638a981 it counts
the pins over their limit and repairs their nets first (four cells resized,
two buffers added on the layout of run 29).

IR drop: 4.71% on VDD (32.9 mV at a clock buffer by the west edge) and
5.07% on VSS (35.5 mV at an export macro), against 3%. The power analysis
took the activity of the workload run, to which the bench of run 29 had
appended two of the dense-exchange sets, and read a total power of 152 mW
in place of about 97 mW. Since commit 56d2383 those sets end the resets run,
and the workload run's vectors are again those of 444b880.

Neither mend was checked by a whole sign-off. On the build of ``.ci/run``
on a clean clone of commit 638a981 (the same layout inputs as the final
commit, the ECO stage with the slew repair), with the bench of commit
56d2383, ``signoff run --only bench,power,ir,electrical,slack,routing,goals
-j 2`` was started at 05:27 UTC. When this record was written, at 06:20
UTC, it had reported the two lines below, and its IR, electrical, slack,
routing and goals checks had not ended, so the slew and IR mends stand
unverified by sign-off here:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 106 s
   PASS  power        4 of 4 items passed, 2749 s

The checks of that partial run that need the layout and were not rerun
(drc, lvs, equiv, rtl, gatesim, clocks, the timing constraint checks,
coverage and mutants) stand as run 30 gave them on the layout before the
slew repair.

Figures
-------

The main figures of the run are listed below against run 28.

====================================  ===================  ===================
Figure                                Run 28               Run 30
====================================  ===================  ===================
Setup, func, slow corner              +14.2 ps             +22.5 ps
Hold, func, fast corner               +7.8 ps              +4.3 ps
Synthesized cells, sign-off's count   114,089              118,113
Die area                              63,385.5 um2         63,385.5 um2
Core area                             62,811.8 um2         63,362.1 um2
Cell area                             22,106.8 um2         22,872.6 um2
Power, workload run, typical corner   97.39 mW             151.52 mW
Static IR drop, VDD and VSS           2.63%, 2.50%         4.71%, 5.07%
Timed endpoints                       not recorded         125,833
====================================  ===================  ===================

The power and IR figures of run 30 rest on the denser workload run of
commit ae82c6e and on the macros' stated power, so they are estimates of
a different activity than run 28's. The RTL check compared 85,322 points,
one of which (``u_distributor.busy_room_q``) rests on 20,000 random cycles.
The mutant check met its bars with survivors 3 and 4 (no port effect, by
reading the RTL) and 108 (lane 2's step registers), which the order run's
section 'held step, lane 2 shared' (commit eb86837) now catches on the
sign-off's mutant bench.

Goals left open
---------------

.. code-block:: text

   fail bench_bytes_per_cycle_6: 24 (at least 32)
   fail bench_bytes_per_cycle_7: 28 (at least 32)
   fail bench_bytes_per_cycle_11: 29.33 (at least 32)
   fail bench_bytes_per_cycle_16: 30.12 (at least 32)
   fail bench_bytes_per_cycle_16_body: 30.12 (at least 32)
   fail bench_bytes_per_cycle_interleaved: 22.98 (at least 32)
   fail bench_bytes_per_cycle_six_after_stop: 24.25 (at least 32)
   fail bench_bytes_per_cycle_eight_resumed: 31.75 (at least 32)
   fail bench_bytes_per_cycle_sixteen_after_fifteen: 29.04 (at least 32)

Each carried its row of ``signoff/pending`` as the reason. The goals of
eight in pairs with no gap, twelve in pairs, nine in pairs after eight and
the four dense-exchange sets now pass.

Record
------

The run wrote its figures to ``runs/signoff.csv`` (``--record``), replacing
those of run 28.
