.. ============================================================================
.. 23_five_lanes.rst : five lanes closed through routing
.. ============================================================================

Run 23: Five Lanes in the Design
================================

The five-lane build of run 22 (lane measures L1, L2, L5, L7 and L8, one
write-buffer entry a lane, outline from 66% starting utilization) routed
with no overflow and no router DRC but missed setup by 39.7 ps at the slow
corner, on the lane's state loop. This run found the cause of the miss,
closed it in synthesis, and took the five-lane design into the design's
history (commits 581142a, 55bfa62, aece41b and 41bb751). The flow ran at
THREADS=8, the experiments at 4 threads each.

Cause of the miss
-----------------

The failing-path report of the routed database of run 22 splits each
path's time into launch, logic, buffers, wire and skew. The state loop
paths lost 15 to 36 ps to clock skew and about 40 ps to wire, but most of
the period went to 26 to 32 gates of logic:

.. code-block:: text

   end                                    slack   skew  launch  logic  buffer  wire  gates
   g_lane[3].u_lane.park_state[1]         -39.7  -26.5    52.8  701.7    43.7  39.3     29
   g_lane[4].u_lane.cur_state[58]         -37.4  -36.0    52.9  656.9    64.0  52.9     26
   g_lane[1].u_lane.park_state[1]         -37.4  -15.3    51.1  692.0    45.3  56.6     27
   g_lane[1].u_lane.cur_state[77]         -36.8  -16.8    51.1  677.1    43.0  59.9     29

Repair after the clock tree stopped 41.8 ps short because further steps
cost more area than the slack was worth to it, and the paths were already
in SLVT, so the ECO stage had nothing left to swap. Timed without wires,
the netlist of run 22 had its worst loop path 119.5 ps short (release 1.0's
four-lane netlist: 133.8 ps, which repair had closed).

Trials
------

Each trial started from the database of run 22 at the stage named, except
the synthesis trials, which timed lane 0 to 4's state loop in the netlist
without wires.

===================================  ==========  ========================================
Trial                                Stage       Result
===================================  ==========  ========================================
Synthesis at top effort              synthesis   loop -23.7 ps (high effort: -119.5 ps);
                                                 108,062 cells; 182 s in place of 60 s
Synthesis, four tries at high        synthesis   the first try stands, the same netlist
Clock tree with 45 ps of skew on     clock tree  the builder found nothing to gain on a
purpose (skew limit 65 ps)                       loop; setup -56.4 ps (run 22: -41.8 ps)
Repair at a higher price of area     clock tree  setup -27.0 ps, then 1 track of global
                                                 route overflow at the south edge
The same, lower price, on the        global      5 tracks of overflow
top-effort netlist                   route
Clock tree re-balanced on the        routed      the round was undone, no gain
routed database
Top-effort netlist, flow unchanged   all         setup +3.6 ps after routing, hold met
===================================  ==========  ========================================

The top-effort netlist was kept. The trials that changed the layout
scripts were dropped, and none of them is in the flow.

Results
-------

The flow of commit 41bb751 (a clean build folder, make ci at THREADS=8)
gave these figures, against the four-lane layout of the design before this
run (commit 3e50da8, same stages):

===================================  ================  =================
Figure                               Four lanes        Five lanes
===================================  ================  =================
Synthesized cells                    115,318           108,062
Lane cells (mean)                    22,388            16,761
Instances without taps, placement    130,370           118,443
Instances without taps or fill, ECO  143,356           135,402
Die (um)                             212.78 x 297.89   210.944 x 295.192
Setup, slow corner, after route      +5.1 ps (run 21)  +3.6 ps
Hold, fast corner, after ECO         +7.0 ps (run 21)  +10.1 ps
Global route overflow, router DRC    0, 0              0, 0
SLVT share of logic cells            23.0% (run 20)    20.0%
===================================  ================  =================

.. code-block:: text

   size_report: PASS, 108,062 cells in 5 lanes, 25,016 named, 83,046 by the cells they drive
   check_route: PASS
   check_vt_share: PASS, SLVT 20.0% of logic cells, limit 25%
   SCAN SHIFT PASS: 16 chains, 24984 flops, 3384 shifts
   scan_en_tree: PASS 28190 enable pins over 2664 repeaters in 18 levels, widest net 64 pins
   eqcheck_job: exit 0, verdict EQUIVALENT, 2504 points compared, 0 differences, 53 s
   check_abstract: PASS, talc_hpe.lef against 13_eco.def, within M1 to M7
   check_models: PASS, slow model against the routed netlist, 1920 arcs within the bounds

The bench's 12 runs pass on the RTL (sign-off bench in make ci), with the
rates of run 22. Five connections, 9, 10, nine in bursts of two and both
binding cases of the Plan Review (rows B5 and B6) now run at 32 bytes a
cycle. Their goal rows left ``signoff/pending``, and the rows that stay
carry this run's figures:

.. code-block:: text

   _4=32 _5=32 _6=24 _7=28 _8=32 _9=32 _10=32 _11=29.33 _12=32 _16=27.31 _20=32 _64=32
   _interleaved=24.95 _six_after_stop=24.25 _eight_resumed=31.75 _nine_pairs=32 _other=32

Changes that the five lanes needed
----------------------------------

- ``signoff/power_sources.toml`` was regenerated by ``make power-sources``
  for the new die height.
- The mutant 24 proofs at x = 0 are recorded as equivalent. With L8 the
  low-value entry of position 0 is read by nothing, and each proof found
  the mutated module equal to the original (about 20 s each). The proofs
  at (5,5) and (6,6) and of the whole term still find a difference.
- The unit picture gives lane 4 a colour of its own.

What failed or was not run
--------------------------

- ``make lane-probe`` fails at five lanes: no lane reaches the state of the
  contexts-full sections (written for four lanes) in the onebank run, while
  the bench passes. Its self-test fails with it. Five-lane sections were
  added afterwards (commits d26d8f8 and 58a7976, run 24).
- Sign-off's mutation check, on the new RTL, draws a new set of mutants:
  29 of 30 and 18 of 20 are caught, above the bars, with survivors 32
  (``non_cr[6]`` in the trailer hop of the scan), 101 (``scan_lead_cr``
  held at 1) and 102 (``ctx_full`` ignored by the lane's park decision).
  The sections added afterwards catch all three (run 24).
- The whole sign-off of this layout is run 24.
