.. ============================================================================
.. 03_four_lanes.rst : pipelined lane, lane count and placed timing
.. ============================================================================

Run 03: Pipelined Lane at Four Lanes
====================================

The lane's scan of each chunk now runs in two register stages ahead of the
state step, built by doubling jumps instead of a serial chain, and the body
counts are decremented with borrow lookahead. The lane alone met 869.5 ps in
synthesis, against 2,560 ps before, but grew to about 24,800 cells.

Lane count
----------

The engine was synthesized at four and at six lanes to set ``LANES``.

=====  ===========  ==========  ================================
LANES  Cells        Registers   Note
=====  ===========  ==========  ================================
4      113,321      22,649      missed by 149 ps, estimate
6      162,989      31,285      over the 160,000 cell ceiling
=====  ===========  ==========  ================================

Three lanes (about 88,500 cells) would come nearest 80,000 placed instances
but peak at 24 bytes a cycle, below the 32 that the specification's goal
asks. ``LANES`` is 4. The bench's workload run measured 32.00 bytes a cycle
at four lanes, as at six.

Placement
---------

The four-lane engine went through the floorplan and placement stages on 8
threads in 1 minute 29 seconds (synthesis included). The stage report is
quoted below.

.. code-block:: text

   core_area_um2   60902.6
   utilisation_pct 71.10
   cells_scan_flop 22645
   cells_tap       13310
   vt_SL_pct       11.0
   congestion      The design will route ... 2% of the die asks for over 100%

The flow times placement with ``scan_en`` free, so that shift paths are
placed too, and its own report (-134.9 ps) is led by ``scan_en`` paths that
the clock tree stage will buffer. Timed as sign-off times each mode, with
``scan_en`` held by the mode's case analysis, the slow corner gives the
figures below.

=====  ============  =============  ===========
Mode   Setup WNS     Setup TNS      Hold WNS
=====  ============  =============  ===========
func   -106.8 ps     -60,259.6 ps   8.3 ps
shift  +608.0 ps     0              8.3 ps
=====  ============  =============  ===========

The worst func paths are below. They lie in the lane: its second scan stage
(``tr_two_q`` to ``lf_dend``) and the state step into the write-back
register.

.. code-block:: text

   g_lane[1].u_lane.u_class.tr_two_q[57] -> g_lane[1].u_lane.u_class.lf_dend[2]   -106.8
   g_lane[0].u_lane.u_class.tr_two_q[50] -> g_lane[0].u_lane.u_class.lf_dend[25]   -92.5
   g_lane[1].u_lane.cur_state[4]         -> g_lane[1].u_lane.wb_data[29]           -82.0

The func WNS of -106.8 ps is outside the 5% of the period (-43 ps) that the
placed design must reach. Both path groups can move further from the state:
the scan stage has no dependence on the state and can take a third register,
and the write-back data can be taken from the state register a cycle later.
