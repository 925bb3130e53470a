.. ============================================================================
.. 04_placement_repair.rst : setup repair at placement
.. ============================================================================

Run 04: Setup Repair at Placement
=================================

Run 03 left the placed design at -106.8 ps in func mode. The placement stage
had no setup repair, and a repair with ``scan_en`` free spent itself on the
``scan_en`` paths to every scan flop (its first trial fixed one endpoint of
1,336 and the flow's own figure stayed at -81.0 ps). These paths do not exist
in func mode, and the clock tree stage gives ``scan_en`` its buffer tree.

The repair now runs with ``scan_en`` held low by case analysis, which is the
func mode's own view, and the case analysis is lifted afterwards. It added
about 4,900 buffers and resized cells. The slow-corner figures, timed as
sign-off times each mode, are below.

=====  ===================  ===================  ==========
Mode   Setup WNS, run 03    Setup WNS, run 04    TNS, run 04
=====  ===================  ===================  ==========
func   -106.8 ps            -18.2 ps             -2,972 ps
shift  +608.0 ps            +607.9 ps            0
=====  ===================  ===================  ==========

Hold after placement, with ideal clocks, is +16.6 ps in both modes.
Utilization rose from 71.10% to 71.25%, and SLVT from 11.0% to 13.9% of
the cells. The func WNS is within 5% of the period (-43 ps). The remaining
paths are the lane's second scan stage and its step into the write-back
register, as in run 03.

Not run: clock trees, routing and sign-off timing with extracted
parasitics.
