.. ============================================================================
.. 02_first_placement.rst : first full-size placement
.. ============================================================================

Run 02: First Placement
=======================

The second lane version computes the chunk's tables from its bytes alone
but still builds them in the same cycle as the state register. The engine
was synthesized at ``LANES = 6`` and taken through floorplan, macro and pin
placement, taps, grid, scan swap, a first placement, scan stitching by
location and timing-driven placement, on 8 threads in 1 minute 51 seconds.

The floorplan and placement figures are quoted below.

.. code-block:: text

   stage           1_floorplan
   core_area_um2   63640.3
   utilisation_pct 66.02
   die_um          215.085 x 301.119
   die_aspect      1.4000
   stage           9_place
   utilisation_pct 71.17
   cells_scan_flop 20673
   cells_tap       13454
   setup_wns_ps    -3708.9
   setup_tns_ps    -5695662.1
   congestion      The design will route ... 2% of the die asks for over 100%

The floorplan check passed every item once it followed scan chains through
the CKINVDC inverters that placement repair put between a flop and the next
scan input. The first version of the check stopped there and reported
chain 9 broken.

Diagnosis
---------

The worst paths still start at the lane's chunk register and run through
the table logic into the state register, 2.6 ns at synthesis. The engine is
also too large: 131,097 synthesized cells against 76,000 planned, since a
lane is 17,680 cells. The early sign-off of the placed design found 1,870
arcs on combinational loops in the lane's table logic, where an array entry
is selected by an index that can name the entry itself.

Fix that follows
----------------

The table logic moves into pipeline stages ahead of the state register, the
loops are removed by computing the tables from the back of the chunk without
a variable self-index, and ``LANES`` is set on the synthesized count of the
pipelined lane.
