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
