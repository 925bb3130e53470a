.. ============================================================================
.. 26_signoff.rst : whole sign-off of the mended five-lane design
.. ============================================================================

Run 26: Sign-off of the Mended Design
=====================================

``signoff run signoff/talc_hpe.toml -j 4 --record`` ran on the build of run
25 (commit e884df7, the RTL, constraints and layout of the six fault mends,
built by make ci at THREADS=8 in a fresh build folder) from 14:59 to
17:12 UTC, 7,962 s to the last check. It ended SIGNOFF OPEN: 27 checks passed, none failed, and the goals check is open on the eight rate figures that ``signoff/pending`` lists. Under the release bars an open item fails, so this run signs nothing off, and release 1.0 stays the released design.
The lock was compared with a link to the locked limits beside the worktree,
since the run was made outside the main checkout. ``make signoff`` from a
clean checkout was not run; its build steps are those of make ci, which
passed on the same tree.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 69 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  crossings    7 of 7 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 479 s
   PASS  lvs          7 of 7 items passed, 604 s
   PASS  macros       11 of 11 items passed, 1877 s
   PASS  coverage     3 of 3 items passed, 1934 s
   PASS  bench        16 of 16 items passed, 1958 s
   PASS  electrical   13 of 13 items passed, 2623 s
   PASS  parasitics   3 of 3 items passed, 2627 s
   PASS  rtl          6 of 6 items passed, 2629 s
   PASS  slack        42 of 42 items passed, 2639 s
   PASS  corners      11 of 11 items passed, 2643 s
   PASS  power        4 of 4 items passed, 2713 s
   PASS  ir           2 of 2 items passed, 3152 s
   PASS  gatesim      24 of 24 items passed, 6320 s
   PASS  exceptions   3 of 3 items passed, 6571 s
   PASS  clocks       16 of 16 items passed, 6573 s
   PASS  constrained  19 of 19 items passed, 6573 s
   PASS  sdc          23 of 23 items passed, 6574 s
   PASS  routing      6 of 6 items passed, 7166 s
   PASS  drc          3 of 3 items passed, 7769 s
   PASS  mutants      2 of 2 items passed, 7962 s
   OPEN  goals        18 of 26 items passed, 0 s
   SIGNOFF OPEN talc_hpe (not signed off): 27 passed; open: goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Figures
-------

The main figures of the run are listed below against run 24.

====================================  ===================  ===================
Figure                                Run 24               Run 26
====================================  ===================  ===================
Setup, func, slow corner              +16.4 ps             +11.4 ps
Hold, func, fast corner               +8.9 ps              +7.8 ps
Setup, shift, slow corner             +100.2 ps            +83.5 ps
Synthesized cells, sign-off's count   108,044              113,785
Size check, buffers and ties aside    107,510 of 120,000   113,257 of 120,000
Die area, aspect                      62,269 um2, 1.3994   63,385 um2, 1.4000
Cell area                             21,122.2 um2         22,089.5 um2
Power, workload run, typical corner   97.11 mW             97.52 mW
Static IR drop, VDD and VSS           2.70%, 2.84%         2.59%, 2.57%
Clock slew, worst register pin        34.1 ps of 60        37.4 ps of 60
Port-register skew, clk               11.6 ps of 43.5      5.8 ps of 43.5
Coverage, lines and branches          99.32%, 98.79%       99.22%, 98.84%
Mutants caught, all and control       30 of 30, 20 of 20   100%, 100%
DRC windows run                       132 of 660           132 of 660
====================================  ===================  ===================

The worst setup path of the run is the lanes' state loop
(``g_lane[2].u_lane.cur_state[3]`` to ``park_state[55]``, +11.4 ps, where the flow gave +0.2 ps). No path of the pairing unit or the histogram is among the
worst.

Goals left open
---------------

.. code-block:: text

   fail bench_bytes_per_cycle_6: 24 (at least 32)
   fail bench_bytes_per_cycle_7: 28 (at least 32)
   fail bench_bytes_per_cycle_11: 29.33 (at least 32)
   fail bench_bytes_per_cycle_16: 30.12 (at least 32)
   fail bench_bytes_per_cycle_16_body: 30.12 (at least 32)
   fail bench_bytes_per_cycle_interleaved: 22.72 (at least 32)
   fail bench_bytes_per_cycle_six_after_stop: 24.25 (at least 32)
   fail bench_bytes_per_cycle_eight_resumed: 31.75 (at least 32)

Each carries its row of ``signoff/pending`` as the reason. The goals on 4,
5, 8 to 10, 12, 20 and 64 connections, nine in pairs, nine after ten, the
two dense-exchange streams, the workload and the two binding cases pass.

Record
------

The run wrote its figures to ``runs/signoff.csv`` (``--record``),
replacing those of run 24.
