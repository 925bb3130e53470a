.. ============================================================================
.. 21_findings.rst : pins, resets race, probe self-test, new sections
.. ============================================================================

Run 21: Findings on Release 1.0
===============================

Four open items of release 1.0 were worked on the released RTL at four
lanes: the pin order, the stop of the resets run in the four-state
simulator, the lane probe's missing self-test and mutant 24 at (5,5). The
two binding cases of the plan review's rows B5 and B6 became vector
sections. No RTL file changed.

Pins in bus order
-----------------

The pins stage placed each group's pins in netlist order, so buses were
split (``htrans`` by 33 other pins) and out of index order (``scan_in`` ran
0, 10 to 15, 1 to 9). The stage now places every edge's ports from an
ordered list, each bus contiguous from bit 0, south to north on the west
and east edges and west to east on the north and south edges, on the same
stretches, layers and two-track spacing as before (commit e48798b). The new
own check ``make check-pins`` reads the stage's DEF and fails on a pin off
its planned edge, a split bus, bits out of order or buses of one edge
running opposite ways. On the release 1.0 pin placement it reports 19
faults, and its self-test swaps ``in_data[100]`` and ``in_data[101]``.

.. code-block:: text

   west     327  M4 164, M6 163   108.876 - 188.652    M4 0.480, M6 0.448
   east      66  M4 33, M6 33     119.244 - 178.320    M4 1.776, M6 1.792
   north     92  M5 92            2.556 - 105.804      M5 1.104
   south     33  M5 33            5.148 - 207.612      M5 6.288
   check_pins: PASS, 0 faults in 3_pins.def
   check_pins: west: in_data bits are out of index order (south to north: ... 98 99 101 100 102 ...)
   check_pins: FAIL, 1 fault in swapped.def

The plan's pin table now takes its counts from this DEF (327 west, 66 east,
92 north, 33 south). The release 1.0 table gave 328 west and 89 north.

The new order was taken through the ECO stage on the release 1.0 netlist in
a separate build. With ``in_data`` at the south end of the west stretch the
routed design missed setup by 12.7 ps at the slow corner, on lane state
paths (``cur_state`` to ``park_state``), not on port paths. With ``in_data``
at the north end, where release 1.0 had it, it met setup at +5.1 ps and hold
at +7.0 ps, and that order is the one committed. At placement every ordered
variant showed 10 to 19 ns of total negative slack against 2.3 ns for
release 1.0, so the margin depends on the order chosen and the six-lane
outline needs its own run. The hand-off views, equivalence and sign-off
were not run on that layout.

Resets run in the four-state simulator
--------------------------------------

The stop is a race in the locked bench, and the RTL, the memory and clock
gate models and the simulator behave as specified. The bench's release
monitor runs at each falling edge of ``clk`` and reads ``release_cycle``,
which a separate ``always @(posedge rst_n)`` process writes. The stream
process raises ``rst_n`` at a falling edge. Where the simulator runs the
stream first and the monitor before the ``posedge rst_n`` process, the
monitor compares the cycle with the previous release, and the 358 that it
reports is the distance between the two releases (cycles 18170 and 17812).
IEEE 1800-2017, section 4.7, leaves that order free. In the section 'core
reset across a read' the ``hclk`` rise that the stream waits for falls
exactly on a falling ``clk`` edge at 15768.750 ns (iteration 32), and from
then on the four-state simulator resumes the stream ahead of the monitor.
Sign-off's simulator keeps the monitor first.

A probe that counts rising ``clk`` edges from each release
(``tests/probes/talc_release_probe.sv``, commit 133ffd0) gives 260 for all
36 releases before the stop in the four-state simulator and all 50 in
sign-off's simulator, at identical times, with no X or Z on the
synchronizer, the sweeps, ``core_ready`` or ``in_ready``.

.. code-block:: text

   15807900 core_reset: rst_n set to 1, cycle 18170, release_cycle 17812
   15807900 monitor: rst_n 1 seen, cycle 18170, release_cycle 17812, count 358
   BENCH FAIL resets: in_ready still low 358 clk cycles after rst_n, not up at 260
   RELEASE PROBE 15723075: in_ready up at edge 260 after rst_n rose (synchroniser 2,
     flow sweep 258, histogram sweep 258, core ready 259)

The bench is locked, so the race stays and is listed. Recording the release
cycle in the task that raises ``rst_n`` removes it: a copy of the bench with
that change passed all 12 runs in both simulators, with the same resets run
(28,618 cycles, 32 OKAY and 8 ERROR responses). The copy is not committed.

Lane probe self-test
--------------------

``make lane-probe-selftest`` (commit e08b13a, in CI) runs the probe on a copy
of the onebank vectors in which the idle wait before the asked connection
opens is 400 cycles instead of 4 in the lead 60 section only. The bench
passes on that copy, the lead 40 section still reaches the state, and the
probe check fails on lead 60, as it must. Both faults that the probe has
been seen to fail on are in the vectors.

New vector sections
-------------------

The generator and the vector files below changed. Every earlier section
and check is kept, and the rate and onebank files only gained sections at
their end.

=================================  ===========================================
Vector files                       Section added
=================================  ===========================================
``segments_stim.hex``,             'one-byte chunks, bare LF sweep': chunked
``segments_expect.hex``            bodies of one-byte chunks whose size lines
                                   end in a bare LF, with the first size line
                                   at every byte of the beat (commit fd66fd3)
``rate_stim.hex``,                 'rate 13 in bursts of two': review row B5,
``rate_expect.hex``                measured (commit c4fcdff)
``onebank_stim.hex``,              'rate five, 0x04c slows': review row B6,
``onebank_expect.hex``             measured (commit c4fcdff)
=================================  ===========================================

The bench's figure names are fixed, so both binding sections print
``bytes_per_cycle_other``. Sign-off keeps the last line of a name within a
run and takes ``bench_NAME`` from the first run that prints it, so B5 is
``bench_bytes_per_cycle_other`` and the two together give
``bench_min_bytes_per_cycle_other`` and ``bench_max_bytes_per_cycle_other``.
Both sections offer a full beat every cycle.

``signoff run signoff/talc_hpe.toml --only design,bench -j 4`` on commit
c4fcdff passed design (14 of 14) and bench (16 of 16) in 36 s, with the
earlier figures unchanged and these:

.. code-block:: text

   bench_bytes_per_cycle_other=13.46
   FIGURE bytes_per_cycle_other 17.96      (onebank run)

Mutant 24 at (5,5)
------------------

The new segments section reaches the mutated term 64 times, 8 times a lane
and direction, and the bench passes on the mutant, which stays a survivor.
With the term held at 1 the lane takes the descriptor 'one data byte still
to come' where the design takes 'line after the data from the next chunk'.
A dump of every parse step of both copies showed exactly those 64 steps
different and the step after each identical, whatever the next chunk holds
(empty, with or without a LF, with ``in_fin`` or ``in_open``). The state
between the two steps is read only by the parse step, and the flow state
store keeps it unchanged, so no output of the engine can differ. This rests
on those runs and on reading the RTL. No proof covers it: at module scope
the mutant changes ``talc_lane_class``'s outputs, and the lane's write-back
port carries the different state.

Not run
-------

Coverage, mutants, the gate-level simulation and the layout checks other
than the pin check were not run on these commits.
