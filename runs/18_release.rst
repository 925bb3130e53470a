.. ============================================================================
.. 18_release.rst : whole sign-off and hand-off views of the release candidate
.. ============================================================================

Run 18: Sign-off and Hand-off Views of the Release Candidate
============================================================

``make signoff THREADS=8 SIGNOFF_JOBS=3`` was run in a fresh clone of
commit c1b96f6, beside the locked limits, with an empty build folder.
Against run 17 (commit 9c9cc08) that commit changes the shift mode
constraints (the case analysis that holds the scan enable at 1 stands on
the scan flops' SE pins, and ``scan_en`` is timed as an input in shift
mode, with its budget in the sign-off configuration), runs the timing model
and SDC readback checks of the hand-off views among the own checks, and
adds ``make signoff RELEASE=1``. The RTL is that of run 17.

The flow rebuilt every stage to the ECO database and the GDS. The ECO
stage's DEF is the same file as in runs 16 and 17 (MD5 3dfd7193...), so
the layout is unchanged. ``make views`` built every hand-off view, and
every own check passed, the three view checks among them. The whole sign-off started 58
minutes into the run and was stopped after 154 minutes, at the end of the
working session, with 19 checks passed and none failed; clocks, sdc,
constrained, exceptions, routing, gatesim, drc, mutants and goals had not
reported (the timing audit of func mode was still running, and that of
shift mode had not started). The run gave no verdict and wrote no record.

.. code-block:: text

   signoff 1.6d: talc_hpe (block, asap7); logs in /var/cache/talc_hpe/rel_build/signoff/talc_hpe
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  placement    4 of 4 items passed, 101 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  grid         7 of 7 items passed, 308 s
   PASS  lvs          7 of 7 items passed, 759 s
   PASS  equiv        6 of 6 items passed, 1118 s
   PASS  crossings    7 of 7 items passed, 1950 s
   PASS  macros       11 of 11 items passed, 2532 s
   PASS  coverage     3 of 3 items passed, 2891 s
   PASS  bench        16 of 16 items passed, 3627 s
   PASS  power        4 of 4 items passed, 4342 s
   PASS  electrical   13 of 13 items passed, 4623 s
   PASS  parasitics   3 of 3 items passed, 4632 s
   PASS  slack        42 of 42 items passed, 4644 s
   PASS  corners      11 of 11 items passed, 4645 s
   PASS  ir           2 of 2 items passed, 6232 s
   PASS  rtl          7 of 7 items passed, 6358 s
   (stopped here, no verdict)

Own checks
----------

The own checks of ``make signoff`` and what they printed:

.. code-block:: text

   check_floorplan: PASS
   check_route: PASS
   XRESET PASS (four-state reset check)
   check_vt_share: PASS, SLVT 23.0% of logic cells, limit 25%
   check_abstract: PASS, talc_hpe.lef against 13_eco.def, within M1 to M7
   check_models: PASS, slow model against the routed netlist, 1920 arcs within the bounds
   check_models: PASS, typical model against the routed netlist, 1920 arcs within the bounds
   check_models: PASS, fast model against the routed netlist, 1920 arcs within the bounds
   check_readback: PASS, talc_hpe_func.sdc
   check_readback: PASS, talc_hpe_shift.sdc
   check_readback: PASS, talc_hpe_handoff_func.sdc
   check_readback: PASS, talc_hpe_handoff_shift.sdc
   SCAN SHIFT PASS: 16 chains, 24828 flops, 3364 shifts
   scan_en_tree: PASS 28024 enable pins over 1849 repeaters in 18 levels, widest net 64 pins
   equivalence: 13_eco.v against the RTL, equivalent (exit 0)

The self-tests of the model and readback checks were run by hand on the
views of this run (``make check-models-selftest check-sdc-selftest``) and
passed: the model check failed a slow model whose first ``in_valid`` setup
value was made 20 ps short (19.92 ps optimistic) and the slow model judged
at the fast corner (1,411 faults), and the readback check failed a func SDC
with a misspelt port (``in_valid_x`` not found) and one without the output
delays of ``out_data`` (64 unconstrained endpoints).

Timing models against the routed netlist
----------------------------------------

Each Liberty model was written in a session with one corner's libraries and
SPEF, from the func constraints without ``set_driving_cell``, and compared
with an OpenSTA session of the routed netlist at the same corner and with
the same SPEF (Talc-HPE Integration Guide, section 11.5). The bounds are 2
ps optimistic and 20 ps pessimistic. Each row gives the worst arc of the
group; pessimism is the model less the session, negated for the early
clock-to-output, so a negative figure is optimistic. The comparison is with
OpenSTA on the ECO stage's parasitics, not with sign-off's own extraction.

.. code-block:: text

   slow corner
   group      check                 arcs  model_ps session_ps  pessimism_ps
   in_*       setup                  648     74.98      74.95  -0.22 to 0.29
   in_*       hold                   648    217.03     217.16  -0.36 to 0.09
   in_*       clock_to_output_max      2    674.72     673.89   0.58 to 0.83
   in_*       clock_to_output_min      2    562.68     562.94   0.13 to 0.26
   out_*      clock_to_output_max    130    588.78     588.23   0.21 to 0.80
   out_*      clock_to_output_min    130    399.20     399.40  -0.11 to 0.31
   out_ready  setup                    2     82.28      81.95   0.00 to 0.33
   out_ready  hold                     2    157.24     145.04  11.40 to 12.20
   h*         setup                  110    657.28     638.40  -0.03 to 18.96
   h*         hold                   110     73.79      73.79  -0.09 to 6.07
   h*         clock_to_output_max     68    463.04     458.30   0.13 to 8.34
   h*         clock_to_output_min     68    226.27     226.27  -0.03 to 11.48

   typical corner
   in_*       setup                  648     32.87      32.86  -0.22 to 0.13
   in_*       hold                   648    159.74     159.59  -0.08 to 0.22
   in_*       clock_to_output_max      2    476.58     475.75   0.42 to 0.83
   in_*       clock_to_output_min      2    403.34     403.62  -0.06 to 0.28
   out_*      clock_to_output_max    130    414.03     413.40   0.51 to 0.75
   out_*      clock_to_output_min    130    289.68     289.76  -0.15 to 0.08
   out_ready  setup                    2     42.54      42.43  -0.04 to 0.11
   out_ready  hold                     2    124.40     115.71   4.78 to 8.69
   h*         setup                  110    424.13     412.00  -0.07 to 12.14
   h*         hold                   110     59.73      59.69   0.00 to 4.15
   h*         clock_to_output_max     68    319.05     313.41   0.06 to 5.64
   h*         clock_to_output_min     68    160.31     160.30  -0.09 to 7.95

   fast corner
   in_*       setup                  648     13.91      13.96  -0.19 to 0.07
   in_*       hold                   648    133.90     133.91  -0.06 to 0.19
   in_*       clock_to_output_max      2    363.07     362.60   0.29 to 0.47
   in_*       clock_to_output_min      2    310.56     310.79   0.04 to 0.23
   out_*      clock_to_output_max    130    318.25     317.76   0.31 to 0.63
   out_*      clock_to_output_min    130    227.98     228.09  -0.09 to 0.12
   out_ready  setup                    2     26.79      26.67   0.06 to 0.12
   out_ready  hold                     2    105.60     102.80   2.69 to 6.43
   h*         setup                  110    297.34     288.48  -0.07 to 8.91
   h*         hold                   110     49.15      49.18  -0.06 to 2.82
   h*         clock_to_output_max     68    237.64     233.45  -0.02 to 4.19
   h*         clock_to_output_min     68    123.08     123.04  -0.07 to 5.98

Shift mode constraints
----------------------

With the case analysis on the ``scan_en`` port, the kit clock gates' test
enables were held at 1, and OpenSTA passes no rising clock edge through
such a gate: on this layout the written shift SDC read back with 45,416
unconstrained endpoints (the scan and data inputs of every register behind
a gate, the registers that they feed, and the gates' enables). The case on
the 24,828 scan flops' SE pins leaves the gates to pass the clock, and the
readback finds none. A timing-only sign-off of this layout with the new
constraints (``signoff run --only timing``, before the sign-off
configuration gave ``scan_en`` its shift budget) passed slack, clocks,
exceptions, constrained and electrical and failed only the sdc item
``input_delay/shift: scan_en``, which the configuration of c1b96f6 answers.
It counted 111,152 timed endpoints, against 107,956 in run 17's record, and
372 excepted ones, against 344.

In that timing-only run shift mode's worst setup slack at the slow corner
was +73.8 ps (+565 ps in run 17), on ``scan_en`` into the test enables of
the ``hclk`` clock gates, under the clk to hclk crossing bound of one core
period; the func figures equalled run 17's (+14.6 ps setup, +7.7 ps hold),
and shift hold was +7.7 ps at the fast corner.

Not run here
------------

The whole sign-off was not run to its verdict, so this commit is not
signed off and ``runs/signoff.csv`` still holds run 17's record.
``signoff run signoff/talc_hpe.toml --release`` was not run: a release run
compares its figures with ``runs/signoff.csv`` and can't write it, so it
needs a commit that holds the record of a whole run of this candidate.
The figures of the timing-only run (111,152 timed and 372 excepted
endpoints) differ from run 17's record by more than 2%, so a release run
on the present record would fail its record check.
