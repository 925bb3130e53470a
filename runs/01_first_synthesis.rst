.. ============================================================================
.. 01_first_synthesis.rst : first full-size synthesis
.. ============================================================================

Run 01: First Synthesis
=======================

The whole engine was synthesized at ``LANES = 6`` against the slow corner
libraries, with registers kept and clock gating on. The lane was the first
version, whose state step lexes the eight bytes of a chunk one after another.
That version was never committed; the first committed RTL already holds the
second lane version of run 02.

The synthesis summary and its latest path are quoted below.

.. code-block:: text

   cells 132060
   registers 23305
   area 41342.390
   the clock of 870 ps is missed by 2820 ps, by an estimate of the layout
   the latest path runs from g_lane[5].u_lane.chunk_dir to g_lane[5].u_lane.wb_data[83]

The path runs through about 90 gates of the lane's state step. The byte
steps of a chunk were written in series, so each byte waits for the state
after the byte before it. A lane alone came to 20,623 cells, twice the
planned 9,000, of which 584 flip-flops held a registered class word of 73
bits a byte.

Cause and fix
-------------

The state step must close in one cycle for any events in a chunk. The lane
was rebuilt so that everything that does not depend on the state (where
each kind of line would end from each byte position, header-name and digit
matches at every offset, hash contributions) is computed from the chunk's
bytes alone, and the state step only resolves the line carried in from the
previous chunk and looks up the rest. Run 02 records the result.

=================  ========  ===========
Figure             Run 01    Plan
=================  ========  ===========
Cells              132,060   76,000
Cells of a lane    20,623    9,000
Worst arrival      3,643 ps  869.5 ps
=================  ========  ===========
