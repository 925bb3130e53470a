.. ============================================================================
.. 15_bench_checks.rst : rate sweep and three new bench checks
.. ============================================================================

Run 15: Rate Sweep and New Bench Checks
=======================================

The bench gained a rate sweep, a check of the histogram's clock gate, a
timed release of ``hresetn`` and a probe of the onebank run's contexts-full
sections. The RTL is that of run 14. The bench and coverage runs below were
made on commit 9117470, and the gatesim and mutant runs on the same bench
before a counter that it never read was removed.

Rate sweep
----------

The rate run now measures round-robin streams of full beats over each count
of connections below, and a random interleaving in which phases of 48 beats
each draw 4 to 16 of 16 connections. Only the floors of 32 bytes a cycle on
eight and sixty-four connections and on four after mixed traffic are
checked. The figures come from ``signoff run signoff/talc_hpe.toml --only
bench -j 4``, and the synthesized netlist gave the same ones from all four
starts.

========================  ==================  =======
Connections               Figure              Bytes a
                                              cycle
========================  ==================  =======
4                         ``_4``              32.00
5                         ``_5``              12.61
6                         ``_6``              13.58
7                         ``_7``              17.73
8 (checked)               ``_8``              32.00
9                         ``_9``              16.94
10                        ``_10``             19.10
11                        ``_11``             21.44
12                        ``_12``             32.00
16                        ``_16``             25.60
20                        ``_20``             32.00
64 (checked)              ``_64``             32.00
4 to 16, interleaved      ``_interleaved``    15.40
4 after mixed (checked)   ``_mixed``          32.00
========================  ==================  =======

Each figure is named ``bench_bytes_per_cycle`` with the suffix given. The
rate run grew from 4,459 to 9,935 beats and from 11,325 to 24,934 cycles. It
took 0.41 s on the RTL and 19 to 22 s on the synthesized netlist, beside
three other runs on four cores.

Checks
------

The new checks, and the copies on which each was seen to fail, are listed
below. The copies lie in the build folder and are not committed.

================================  ==========================================  ============================================
Check                             Rule                                        Failing copy and message
================================  ==========================================  ============================================
fabric release (every run)        the first address phase taken after         fabric synchroniser with its first stage
                                  ``hresetn`` is at the third rising edge     unreset, and with one stage: "read of ID
                                  of ``hclk`` (Interface Specification,       taken at hclk edge 2 after hresetn, not 3"
                                  section 11.3)
histogram gate (ahb run)          counter reads after a core reset take the   histogram gate enable held high (mutant
                                  same wait states whatever idle time lies    106): "read 0 of 569c after idle took 6
                                  between them (section 13)                   wait states, 7 with shorter idle time"
lane probe (``make lane-probe``)  each contexts-full section of the onebank   the section without the two status lines
                                  run brings a lane to its state              that hold the first write-back: "no lane
                                                                              reached the state in the section with
                                                                              lead 40"
================================  ==========================================  ============================================

On the frozen RTL and on the synthesized netlist the histogram reads took
8, 5, 6, 6, 6 and 6 wait states in both passes. The lane probe saw lane 2
enter the state once in each of the two sections.

Results
-------

The runs and their results are listed below.

=================================================  =================================
Run                                                Result
=================================================  =================================
``--only bench``                                   16 of 16 items, 20 s
``--only design``                                  14 of 14 items
``--only coverage``                                lines 99.38%, branches 98.88%
``--only mutants``                                 28 of 30, and 20 of 20 in control
``--only gatesim``, synthesized netlist            12 runs pass from 4 starts
``--only gatesim``, final netlist                  not run, no layout built
``make lane-probe``                                both sections reach the state
=================================================  =================================

Mutant 106 is now caught by the ahb run, and mutant 100 is still caught by
the onebank run. Survivors 8 and 24 remain.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 582 s
   106,control,caught,test=ahb,"rtl/talc_histogram.sv:266: u_histogram.rec_valid stuck at 1 ..."

The gatesim check ended in ERROR, since no routed layout was built for this
run and the final netlist was missing. The protocol run, which this change
did not touch, took 52 to 54 s on the synthesized netlist, more than the
bench's time-out of 40 s a run.

Open points
-----------

The lane probe binds into the lanes, so it runs on the RTL and not on
netlists, and sign-off's mutant draw does not see it. A read of STATUS
within a few ``hclk`` cycles of a short core reset returned bit 0 as 1 after
``rst_n`` had risen, and a counter read that followed ended in ERROR. The
Interface Specification, section 10, says that such a read is served. The
clock gate probe waits for ``in_ready`` before it reads STATUS, and the
mismatch is left open.

Chunk Ends, Binding Rates and STATUS after Reset
------------------------------------------------

Three bench changes followed on the ``bench`` branch, in commits 87f8adf
(chunk ends), 6dbdff7 (binding rates) and b591b35 (STATUS after a short core
reset). The RTL is unchanged. This record is committed after them.

The segments run now begins with ten sets of four connections opened back
to back, each sending ``POST /u`` with a chunked body whose last beat holds
the final ``0`` chunk and a pipelined request (``GET /v``, in the last set
``PUT /v``), and then two empty responses. The first set is 0x300 to 0x303,
whose fourth connection is bound to lane 3 under rule 3 of the Interface
Specification, section 9.1. The other sets move the ``0`` to bytes 0 to 8
of the beat and turn the opening order. Every set expects 8 records. A
drain now reports a missing record after 2,000 cycles without
``out_valid``, so such a loss fails at once with the record named.

The section was run against copies of the RTL in the build folder in which
the term ``alive && s1_hex[i+1]`` of the chunk-size table in
``talc_lane_class`` is held at 1. The results are listed below.

==================================  ===========================================
Copy                                Segments run
==================================  ===========================================
term at 1 in every lane             "record 000011f61321db00 of flow 768
                                    missing, no record offered for 2000
                                    cycles" (first set)
term at 1 in lane 3 alone           "record 00001340e321db03 of flow 771
                                    missing ..." (first set, 0x303)
one loop position (x, i) at 1,      fails for (1, 2..5), (2, 3..6), (3, 4..6),
lane 3 alone                        (4, 5..6) and (5, 6)
unchanged copy                      BENCH PASS
==================================  ===========================================

Sign-off's mutant 24 is one position of that loop in lane 3, not the whole
term, so the copies above are stronger than it. Of the 28 positions, the
runs of run 15 caught all but (0, 0..6), (5, 5) and (6, 6), and the new
section catches none of these nine. A further stream in the build folder
with one-digit sizes ended by a bare line feed at bytes 4 to 6 caught none
of them either. A mutants run on the bench of commit b591b35, with the
STATUS section below left out of the resets run, still lists mutant 24 as
a survivor, so it lies among these nine. No proof was made that they change no output, and
the mutant remains open.

The rate run starts three streams from a core reset and measures them
without a floor. The figures below come from ``signoff run
signoff/talc_hpe.toml --only bench -j 1``.

===========================================  =====================  =======
Stream                                       Figure                 Bytes a
                                                                    cycle
===========================================  =====================  =======
0x044, 0x040, 0x04C, 0x048, 0x050, 0x054,    ``_six_after_stop``    14.59
0x058, 0x05C in turn for 15 rounds, then
0x040 and 0x054 stop (20 rounds of six)
all eight resume (16 rounds)                 ``_eight_resumed``     15.34
the same eight, two beats each in turn       ``_eight_pairs``       32.00
(8 rounds)
nine connections, two beats each in turn     ``_nine_pairs``        11.49
(8 rounds)
===========================================  =====================  =======

The six that keep running fall to the rate of five to seven connections in
turn, and the eight do not recover the 32 bytes a cycle that they reach
from reset. Beats past the last window are not sent. The rate run went from
9,935 to 10,825 beats and from 24,934 to 23,828 cycles, and the segments
run from 9,037 to 11,908 cycles. On the synthesized netlist, beside three
other runs on four cores, the rate run took 17 to 18 s, the segments run
8.4 to 8.9 s and the resets run 20 to 22 s, and the four figures were the
same from all four starts.

The resets run now drops ``rst_n`` for 4 cycles at six phases against
``hclk``, reads STATUS at the first rising edge of ``hclk`` after ``rst_n``
rises, and then reads BEATS. STATUS bit 0 must read 0 until the clearing
sweep ends (section 11.2), and a core-side access that starts after bit 0
was read as 1 must be served (section 10). At two of the six phases the
RTL gives bit 0 as 1 and then ends the BEATS read in ERROR.

.. code-block:: text

   BENCH FAIL resets: listed miss: STATUS read taken 1.79 ns after rst_n rose
   gave bit 0 as 1 in the core reset, then BEATS gave ERROR
   BENCH FAIL resets: listed miss: STATUS read taken 1.68 ns after rst_n rose
   gave bit 0 as 1 in the core reset, then BEATS gave ERROR

The cause is the path of the ready flag. ``core_ready`` falls at the first
``clk`` edge of the reset, and the fabric side sees it only through a
two-stage synchroniser on ``hclk`` without reset, 2 to 3 ``hclk`` edges
later. A 4-cycle ``rst_n`` lasts 3.48 ns, so STATUS can still read 1 after
``rst_n`` has risen, while the next access already finds the flag low. A
The shortest failing case, from a standalone bench in the build folder
with ``clk`` at 0.87 ns and ``hclk`` rising at 1.25 ns plus multiples of
2.5 ns, is given in the table below.

==========  ==================================================  ==========
Time (ns)   Event                                               Result
==========  ==================================================  ==========
366.270     ``rst_n`` falls at a falling ``clk`` edge, core
            ready and served before
366.705     ``core_ready`` falls
368.750     first synchroniser stage takes the 0
369.750     ``rst_n`` rises, 4 cycles after it fell
371.250     STATUS address phase (second stage takes the 0)     0x00000401
376.250     BEATS address phase                                 ERROR
==========  ==================================================  ==========

A copy in which the flag is cleared asynchronously by the core reset passed
the resets run. The RTL is left as it is, and the check stays in as a
listed miss that fails the resets run. It reports each miss and runs on,
so the other checks of the run still apply.

The runs are listed below.

==========================================  ===================================
Run                                         Result
==========================================  ===================================
``--only bench``, commit b591b35            15 of 16 items, the resets run
                                            fails by the listed miss alone
``--only mutants``, b591b35 bench           28 of 30, and 20 of 20 in control,
                                            survivors 8 and 24 (STATUS
                                            section left out)
``--only gatesim``, synthesized netlist     11 runs pass from 4 starts, the
                                            resets run fails by the listed
                                            miss alone
``--only gatesim``, final netlist           not run, no layout built
``--only coverage``                         not run
==========================================  ===================================

With the listed miss in place, the mutants and gatesim checks fail on the
resets run until the RTL or the Interface Specification is changed.

Minimum Core Reset of 12 Cycles
-------------------------------

The Interface Specification, section 11.1, now sets the minimum ``rst_n`` to
12 ``clk`` cycles (10.4 ns). The ready flag's fall reaches STATUS within
8.4 ns, so bit 0 reads 0 from the release on. Section 10 now serves a
core-side access that starts after bit 0 was read as 1, unless ``rst_n`` has
fallen since. The bench and the vector generator take 12 cycles as the
minimum and refuse a shorter core reset. Every reset of the resets run
(alone, together, in traffic, first access after the end, and each cycle
of a read crossed by the reset) uses it, and so does the four-state reset
check. The fabric reset stays at 4 ``hclk`` cycles.

The STATUS section of the resets run follows the new rule and is no longer
a listed miss. It drives its read onto the bus itself, because the bench's
AHB master starts a transfer only at a falling edge of ``hclk`` and missed
the first rising edge whenever ``rst_n`` rose while ``hclk`` was low. Bit 0
must read 0 at that edge. A BEATS read that follows may end in ERROR, and
once STATUS has read 1 a second BEATS read must return 0 with OKAY. At the
six phases the STATUS reads were taken 1.57, 0.70, 2.33, 1.46, 0.59 and
2.22 ns after ``rst_n`` rose, and each gave bit 0 as 0. A copy of the bench
in the build folder with this section's reset at 4 cycles failed as before:

.. code-block:: text

   BENCH FAIL resets: STATUS read taken 1.03 ns after the core reset gave
   bit 0 as 1 (section 'status after a short core reset', op 1373, ...)

The rates below come from ``signoff run signoff/talc_hpe.toml --only bench
-j 5`` on commit a68a5b2, whose RTL is that of commit 10f87a3 (an ask-back
only toward a spare lane that holds two connections fewer, or one idle for
15 cycles). The earlier column is that of commit b591b35.

=========================  ======================  ========  ========
Stream                     Figure                  b591b35   a68a5b2
=========================  ======================  ========  ========
4 connections              ``_4``                  32.00     32.00
5                          ``_5``                  12.61     20.00
6                          ``_6``                  13.58     24.00
7                          ``_7``                  17.73     28.00
8 (checked)                ``_8``                  32.00     32.00
9                          ``_9``                  16.94     24.00
10                         ``_10``                 19.10     26.67
11                         ``_11``                 21.44     29.33
12                         ``_12``                 32.00     32.00
16                         ``_16``                 25.60     25.60
20                         ``_20``                 32.00     32.00
64 (checked)               ``_64``                 32.00     32.00
4 to 16, interleaved       ``_interleaved``        15.40     20.44
six after a stop           ``_six_after_stop``     14.59     23.65
eight resumed              ``_eight_resumed``      15.34     29.90
eight in pairs             ``_eight_pairs``        32.00     32.00
nine in pairs              ``_nine_pairs``         11.49     24.00
4 after mixed (checked)    ``_mixed``              32.00     32.00
workload                   (no suffix)             32.00     32.00
segments                   ``_segment``            8.36      8.36
segments, four             ``_segment_4``          8.32      8.32
bank stride                ``_bank_stride``        23.27     22.99
bank shared                ``_bank_shared``        19.85     19.37
=========================  ======================  ========  ========

The results of the runs are listed below.

==========================================  ===================================
Run                                         Result
==========================================  ===================================
``--only bench``, commit a68a5b2            16 of 16 items pass
``make fourstate``, commit 15a6dec          XRESET PASS, five phases known
``make lane-probe``, commit a68a5b2         fails: the onebank run passes,
                                            but no lane reaches the state in
                                            either contexts-full section
4-cycle copy of the STATUS section          fails as shown above
``--only coverage``, commit a68a5b2         lines 99.38%, branches 98.88%
==========================================  ===================================

The lane probe fails under the new binding. In the contexts-full sections
lane 2 holds three counted connections when the ask-back would be made,
because the context marked for write-back is not counted, and lanes 0, 1
and 3 each still hold three connections from the twelve opened at the
start. No spare lane holds two fewer, and the streams keep every other
lane from an idle count of 15, so the distributor does not ask and the
state is not reached. A trace of the distributor's ask-back terms, bound
in a build-folder copy of the onebank run, agrees. While lane 2's beat
waited in either section, lane 2 counted 3 connections and lanes 0, 1 and
3 counted 3 each, and no lane was spare. The terms allowed an ask in one
cycle of each section only, after lanes 0, 1 and 3 had been idle for 15
cycles, and no lane was in the probed state then. The stimulus is not yet
changed, so the onebank run no longer covers this state.

The resets run was also run in the four-state simulator on a copy of commit
a68a5b2 in the build folder, with only the STATUS section's reset cut to 4
cycles. It stopped in the section that crosses a read with the core reset,
before the STATUS section. A copy with that section's resets also at 4
cycles stopped there too, at op 1121 with ``in_ready`` still low after 320
cycles.

.. code-block:: text

   BENCH FAIL resets: in_ready still low 358 clk cycles after rst_n, not up
   at 260 (section 'core reset across a read', op 1302, cycle 18170)

The bench before this change, with 4-cycle resets and its own vectors,
passes that section in the four-state simulator, and sign-off's bench run
of commit a68a5b2 passes it. The cause is not yet known. It may be a race of
coincident edges that the two simulators order differently, or a late
``in_ready`` after a 12-cycle reset at some phase against ``hclk``.

Contexts-full sections under the new lane binding
-------------------------------------------------

Under the lane binding of the Interface Specification, section 9.1, no
ask-back was made in the two contexts-full sections of the onebank run,
because every lane held three connections and none was spare while lane 2's
beat waited. The sections now leave lane 3 with a single connection, keep
one backlog stream on each of lanes 0, 1 and 3, and stop lane 3's stream so
that it turns spare only while lane 2's last beat waits. The lane probe
then reports the state for both leads (lane 2, flow 241). The place of lane
3's last stream beat differs between the two leads and was found by a sweep
of the tail's beat counts, so the sections depend on the present timing of
the lanes and the pairing unit.

Sign-off's bench step passes on this stimulus (``PASS bench 16 of 16 items
passed, 32 s``). The following results were not obtained before this record
was written: the mutant run (mutant 100), a self-test of
the lane probe, the cause of the resets-run difference between the
simulators, and the mutant 24 position (5,5) section.
