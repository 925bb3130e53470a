.. ============================================================================
.. 19_timing_record.rst : timing figures of the shift constraints, recorded
.. ============================================================================

Run 19: Timing Record of the Release Candidate
==============================================

The shift mode constraints of commit c1b96f6 time every register in shift
mode, so two main figures of the timing group moved by more than the 2%
that the record allows: the timed endpoints and the excepted endpoints.
The release bars compare the figures with ``runs/signoff.csv``, so that
file has to hold them first.

``signoff run signoff/talc_hpe.toml --only timing --record -j 4`` was run
on commit 051c768 (the configuration and constraints of c1b96f6), on the
layout of runs 17 and 18: the ECO stage's DEF has MD5 3dfd7193... in the
build that it read. It renewed only the timing group's figures. It is a
partial run and signs nothing off.

.. code-block:: text

   signoff 1.6d: talc_hpe (block, asap7)
   PASS  electrical   13 of 13 items passed, 1782 s
   PASS  parasitics   3 of 3 items passed, 1789 s
   PASS  slack        42 of 42 items passed, 1794 s
   PASS  corners      11 of 11 items passed, 1796 s
   PASS  exceptions   3 of 3 items passed, 6670 s
   PASS  constrained  19 of 19 items passed, 6672 s
   PASS  clocks       16 of 16 items passed, 6672 s
   PASS  sdc          23 of 23 items passed, 6673 s
   N/A   record       7 figures were written to runs/signoff.csv, not compared
   figures: period_ns=0.8695 setup_slack_ns=0.014581 hold_slack_ns=0.007653
            timed_endpoints=1.1115e+05 exceptions=8 excepted_endpoints=372
            max_delays_ns=0.8695
   SIGNOFF PARTIAL talc_hpe (not signed off): 8 passed; not applicable: record

=====================  =========  =========
Figure                 Run 17     Run 19
=====================  =========  =========
timed_endpoints        107,956    111,152
excepted_endpoints     344        372
setup_slack_ns         0.014581   0.014581
hold_slack_ns          0.007653   0.007653
exceptions             8          8
=====================  =========  =========

The sdc check passed all 23 items, with the ``scan_en`` input budget of
shift mode in the configuration. The two audits took about 80 minutes
each, side by side (func mode's the longer).
