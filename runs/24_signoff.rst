.. ============================================================================
.. 24_signoff.rst : whole sign-off of the five-lane design
.. ============================================================================

Run 24: Sign-off of the Five-Lane Design
========================================

``signoff run signoff/talc_hpe.toml -j 4 --record`` ran on the build of run
23 (commit ea91aea: the RTL, flow and layout of commit 41bb751, with the
regenerated IR feed points and goal rows) from 01:16 to 02:58 UTC, 5,766 s
to the last check. It ended SIGNOFF OPEN: 27 checks passed, none failed,
and the goals check is open on the seven rate figures that
``signoff/pending`` lists. Under the release bars an open item fails, so
this run signs nothing off, and release 1.0 stays the released design.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  crossings    7 of 7 items passed, 274 s
   PASS  lvs          7 of 7 items passed, 707 s
   PASS  coverage     3 of 3 items passed, 1318 s
   PASS  electrical   13 of 13 items passed, 1672 s
   PASS  parasitics   3 of 3 items passed, 1675 s
   PASS  slack        42 of 42 items passed, 1680 s
   PASS  corners      11 of 11 items passed, 1680 s
   PASS  rtl          6 of 6 items passed, 1876 s
   PASS  bench        16 of 16 items passed, 1898 s
   PASS  macros       11 of 11 items passed, 1972 s
   PASS  power        4 of 4 items passed, 2504 s
   PASS  ir           2 of 2 items passed, 3064 s
   PASS  exceptions   3 of 3 items passed, 4009 s
   PASS  constrained  19 of 19 items passed, 4010 s
   PASS  clocks       16 of 16 items passed, 4010 s
   PASS  sdc          23 of 23 items passed, 4010 s
   PASS  routing      6 of 6 items passed, 4662 s
   PASS  gatesim      24 of 24 items passed, 4691 s
   PASS  drc          3 of 3 items passed, 5492 s
   PASS  mutants      2 of 2 items passed, 5766 s
   OPEN  goals        15 of 22 items passed, 0 s
   SIGNOFF OPEN talc_hpe (not signed off): 27 passed; open: goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The lock was compared with a link to the locked limits beside the worktree,
since the run was made outside the main checkout.

Figures
-------

The main figures of the run are listed below against release 1.0 (run 20).

====================================  =================  ==================
Figure                                Release 1.0        Run 24
====================================  =================  ==================
Setup, func, slow corner              +14.6 ps           +16.4 ps
Hold, func, fast corner               +7.7 ps            +8.9 ps
Setup, shift, slow corner             +73.8 ps           +100.2 ps
Synthesized cells, sign-off's count   115,300            108,044
Die area, aspect                      63,385 um2, 1.400  62,269 um2, 1.3994
Cell area                             21,510.6 um2       21,122.2 um2
Size check, buffers and ties aside    in limit           107,510 of 120,000
Power, workload run, typical corner   97.77 mW           97.11 mW
Static IR drop, VDD and VSS           2.62%, 2.63%       2.70%, 2.84%
Clock slew, worst register pin        (in limit)         34.1 ps of 60
Port-register skew, clk, slow corner  (in limit)         11.6 ps of 43.5
DRC windows run                       132 of 660         132 of 660
====================================  =================  ==================

The worst setup path of the run is the lane's state loop
(``g_lane[4].u_lane.cur_state[5]`` to ``park_state[2]``), at +16.4 ps where
the flow's own extraction gave +3.6 ps. The RTL check compared every point
by proof, with no note of random cycles, where release 1.0 left 1,254 of
78,232 points to random cycles. The IR drop's worst points lie at the export
macros on the east edge.

Goals left open
---------------

.. code-block:: text

   fail bench_bytes_per_cycle_6: 24 (at least 32)
   fail bench_bytes_per_cycle_7: 28 (at least 32)
   fail bench_bytes_per_cycle_11: 29.33 (at least 32)
   fail bench_bytes_per_cycle_16: 27.31 (at least 32)
   fail bench_bytes_per_cycle_interleaved: 24.95 (at least 32)
   fail bench_bytes_per_cycle_six_after_stop: 24.25 (at least 32)
   fail bench_bytes_per_cycle_eight_resumed: 31.75 (at least 32)

Each carries its row of ``signoff/pending`` as the reason. The goals on 4,
5, 8 to 10, 12, 20 and 64 connections, nine in pairs and the two binding
cases pass.

Record
------

The run wrote its 41 figures to ``runs/signoff.csv`` (``--record``), with
nothing to compare against, since the figures of release 1.0 do not hold
for five lanes.

Mutants and the vectors after the run
-------------------------------------

The mutation check passed its bars (29 of 30 and 18 of 20 caught) and left
survivors 32, 101 and 102 (run 23). Sections were then added to the
segments run (trailer lines after three CRs, and trailer lines from a lane
chunk's start, for 32 and 101) and to the onebank run (the five-lane
contexts-full sections, for the lane probe), in ``generate.py`` with
``segments_stim.hex``, ``segments_expect.hex``, ``onebank_stim.hex`` and
``onebank_expect.hex`` regenerated. Every other vector file came out the
same. Those vectors came after the whole run, so the lock, design, bench,
coverage and mutants checks were run again on them with ``--record``
(section Checks on the final vectors).

Checks on the final vectors
---------------------------

``signoff run signoff/talc_hpe.toml --only lock,design,bench,coverage,mutants
-j 4 --record`` on the final vectors (commit cc5cb09's tree) passed every
group. The mutation check, with the same draw, caught all of them:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 445 s
           all: 100 % (at least 85), 30 of 30 caught (4 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The bench's figures came out as in the whole run, so ``runs/signoff.csv``
did not change. Coverage stayed at 99.32% of lines and 98.79% of branches.

What was not run
----------------

- The release bars (``--release``), which fail on the open goals.
- The layout checks on the final commit: its RTL, constraints and flow are
  those of the run, and the CI run of the final tree (make ci at THREADS=8,
  one job at a time) rebuilt the same layout (``check_route`` with the same
  slacks).
