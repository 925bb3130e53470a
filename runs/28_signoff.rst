.. ============================================================================
.. 28_signoff.rst : make signoff of run 27 from a clean checkout
.. ============================================================================

Run 28: Sign-off from a Clean Checkout
======================================

``make signoff`` ran on a fresh clone of commit dcc98ad (the RTL, bench,
constraints, layout and sign-off configuration of run 27) with an empty
build folder, from 20:45 to 23:04 UTC (138 minutes). It rebuilt synthesis
and the flow at THREADS=8, ran every own check of the sign-off target
(all passed) and then ``signoff run signoff/talc_hpe.toml -j 4 --record``.
The build gave the same synthesis, placement, route and ECO reports as run
27. The lock was compared with a link to the locked limits beside the
clone. The run ended SIGNOFF OPEN: 27 checks passed, none failed, and the
goals check is open on the ten rate figures that ``signoff/pending`` lists.
Under the release bars an open item fails, so this run signs nothing off,
and release 1.0 stays the released design.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 67 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  crossings    7 of 7 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  rtl          6 of 6 items passed, 1442 s
   PASS  macros       11 of 11 items passed, 1753 s
   PASS  electrical   13 of 13 items passed, 1882 s
   PASS  parasitics   3 of 3 items passed, 1889 s
   PASS  slack        42 of 42 items passed, 1896 s
   PASS  corners      11 of 11 items passed, 1896 s
   PASS  power        4 of 4 items passed, 2299 s
   PASS  bench        16 of 16 items passed, 2336 s
   PASS  ir           2 of 2 items passed, 2862 s
   PASS  coverage     3 of 3 items passed, 3038 s
   PASS  exceptions   3 of 3 items passed, 4972 s
   PASS  clocks       16 of 16 items passed, 4974 s
   PASS  constrained  19 of 19 items passed, 4974 s
   PASS  sdc          23 of 23 items passed, 4974 s
   PASS  gatesim      24 of 24 items passed, 5380 s
   PASS  routing      6 of 6 items passed, 5538 s
   PASS  drc          3 of 3 items passed, 6224 s
   PASS  mutants      2 of 2 items passed, 6370 s
   OPEN  goals        22 of 32 items passed, 0 s
   SIGNOFF OPEN talc_hpe (not signed off): 27 passed; open: goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Figures
-------

The main figures of the run are listed below against run 26.

====================================  ===================  ===================
Figure                                Run 26               Run 28
====================================  ===================  ===================
Setup, func, slow corner              +11.4 ps             +14.2 ps
Hold, func, fast corner               +7.8 ps              +7.8 ps
Setup, shift, slow corner             +83.5 ps             +118.4 ps
Synthesized cells, sign-off's count   113,785              114,089
Size check, buffers and ties aside    113,257 of 120,000   113,580 of 120,000
Core area                             62,263.9 um2         62,811.8 um2
Cell area                             22,089.5 um2         22,106.8 um2
Power, workload run, typical corner   97.52 mW             97.39 mW
Static IR drop, VDD and VSS           2.59%, 2.57%         2.63%, 2.50%
Clock slew, worst register pin        37.4 ps of 60        35.4 ps of 60
Port-register skew, clk               5.8 ps of 43.5       8.9 ps of 43.5
Coverage, lines and branches          99.22%, 98.84%       99.23%, 98.75%
Mutants caught, all and control       100%, 100%           100%, 100%
DRC windows run                       132 of 660           132 of 660
====================================  ===================  ===================

The worst setup path is in lane 1's state loop (``cur_state[5]`` to
``cur_state[73]``, +14.2 ps, where the flow gave +0.7 ps on ``cur_state[1]``
to ``park_state[23]``). The worst hold at the slow corner is in the pairing
unit (``rsp_s1_time[6]`` to ``rsp_s2_time[6]``, +18.8 ps). The worst static
IR drop lies at the export FIFO's macros (18.4 mV at EX1 on VDD). Power
and IR drop rest on the macros' stated power and are estimates.

Goals left open
---------------

.. code-block:: text

   fail bench_bytes_per_cycle_6: 24 (at least 32)
   fail bench_bytes_per_cycle_7: 28 (at least 32)
   fail bench_bytes_per_cycle_11: 29.33 (at least 32)
   fail bench_bytes_per_cycle_16: 30.12 (at least 32)
   fail bench_bytes_per_cycle_16_body: 30.12 (at least 32)
   fail bench_bytes_per_cycle_interleaved: 23.15 (at least 32)
   fail bench_bytes_per_cycle_six_after_stop: 24.25 (at least 32)
   fail bench_bytes_per_cycle_eight_resumed: 31.75 (at least 32)
   fail bench_bytes_per_cycle_pairs_no_gap: 28.44 (at least 32)
   fail bench_bytes_per_cycle_12_pairs: 30.72 (at least 32)

Each carried its row of ``signoff/pending`` as the reason. The goals on 4,
5, 8 to 10, 12, 20 and 64 connections, eight and nine in pairs, nine after
ten, eight in pairs after four, the five dense-exchange streams, the
workload and the two binding cases pass. The clone held the earlier text
of the twelve-pair row's cause; the row now gives the cause traced after
the run.

Record
------

The run wrote its figures to ``runs/signoff.csv`` (``--record``), replacing
those of run 26.
