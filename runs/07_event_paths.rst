.. ============================================================================
.. 07_event_paths.rst : pairing wait entries, histogram readout slot
.. ============================================================================

Run 07: Event Paths and Readout Slot
====================================

Minimum-size exchanges ran below 32 bytes a cycle in two bench runs, 31.02
in ``test=export`` and 31.68 in ``test=ahb``. The histogram was thought to
hold the ingress back while a bank fills a new word. The ready and valid
signals of the histogram and the pairing unit were counted over each
measured window, by a monitor bound to the bench in a simulator build kept
outside the project. The counts for 500 cycles of each window are below.

=========================================  ===========  ===========
Count in 500 cycles                        export       ahb
=========================================  ===========  ===========
``in_ready`` low with a beat waiting       11 to 20     1 to 9
``rec_ready`` low with a record waiting    0            14 to 16
histogram s1 held by a bank                0            2 to 3
lane cycles stalled on a full event FIFO   23 to 29     3 to 24
request in s1 held by a write in s3        63 to 71     14 to 17
response in s1 without FIFO credit         0            6 to 7
=========================================  ===========  ===========

In the export run the histogram never lowered ``rec_ready``. Every drop of
``in_ready`` came from a lane whose event FIFO was full, since four lanes
that carry 32 bytes a cycle have no cycle to spare. The FIFOs filled when
the four lanes parsed the same direction at once: only one event of a kind
left the lanes a cycle, and a lane whose head waited for its path held the
events of the other kind behind it. Request queue bank conflicts added to
the wait. In the ahb run the readout slot took a cycle of ``rec_ready``
every AHB access, and the pairing unit then lost response cycles for want
of FIFO credit.

The pairing unit now has three wait entries behind s1 on each path and
takes up to two events of a kind a cycle, with order rules for events of
one connection (Implementation Plan, section 2.3). The histogram takes the
readout slot beside a record (section 2.4). A new bench run,
``test=order``, and a section of ``test=drops`` put responses and requests
of one entry into the paths together.

The engine was then synthesized and placed on 4 threads, and each mode
timed at the slow corner as sign-off times it. The figures before (run 05)
and after are below.

==================================  ==============  ==============
Figure                              Run 05          Run 07
==================================  ==============  ==============
``test=export``, bytes a cycle      31.02           32.00
``test=ahb`` readout, bytes a cycle 31.68           32.00
Synthesized cells                   113,652         116,377
Placed func WNS, slow               -24.6 ps        -25.6 ps
Placed shift WNS, slow              +510.0 ps       +540.2 ps
Placed hold WNS                     --              +16.6 ps
==================================  ==============  ==============

.. code-block:: text

   count_cells: PASS, SLVT 19.0% of 116377 standard cells, limit 25%
   stage           9_place
   mode            func
   setup_wns_ps    -25.6
   setup_tns_ps    -6337.5
   hold_wns_ps     16.6

The worst func paths are in lane 0's state step, and none
starts or ends in the pairing unit or the histogram among the paths that
the report lists. ``signoff run signoff/talc_hpe.toml --only
lock,design,bench`` passed every run but ``test=rate``, which is open for a
lane reason. Each order rule was removed once from a copy of the RTL: without
the response's wait in s1 ``test=order`` fails on a record, and without the
request's wait in its lane the drops section fails.

Not run: gate-level simulation of the export and ahb runs, coverage and
mutants, and the stages after placement.
