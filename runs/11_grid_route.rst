.. ============================================================================
.. 11_grid_route.rst : strap-end grid routed, threshold recovery
.. ============================================================================

Run 11: Strap-End Grid Routed
=============================

The grid of run 10 was taken through routing on the RTL of run 09 (114,959
synthesized cells). Its first global routes left 12 edges one track over,
at the band's edges over the request-queue macros (x = 143 to 164 um,
y = 81 to 85 um) and at the foot of the north row, all where wires turn
from the band into the rows. The added M7 straps over the rows ran over the
pin channels and up to the band edge, and the macro M5 straps were 0.792 um
wide::

  [INFO GRT-9011] Tightest area (159.6, 82.1) (161.9, 84.4) um: 117% of what detailed routing can fill
  grt: 12 tracks of overflow after global route

The following changes were made, each judged at global route:

* The added M7 row straps are left out over the pin channels and stop 3 um
  short of the band, so wires turn into the rows on free M7.
* The macro M5 straps are 0.6 um wide.
* Global routing keeps back less of the layers that overflowed (M2 0.00,
  M3 0.05, M4 0.05, M5 0.03, M7 0.15). Total use was 30 to 34%, and M2 only
  20%.
* Where the repair at global route leaves a track over, every net is routed
  again with the rip-up rounds of the first route.

The overflow then went from 12 to 5, 3, 2 and 0, and detailed routing ended
with no DRC marker. The synthesized netlist used SLVT freely, so 29.6% of
the logic cells were SLVT after routing, over the limit of 25%. The ECO
stage now gives SLVT cells whose paths keep at least 10 ps their LVT twin,
which has the same footprint, in batches of 500 from the most slack down.
A batch that takes the worst setup slack below 5 ps is undone and tried in
halves. 9,586 cells were changed.

The figures below are the flow's own, with both corners loaded and scan_en
free (ps).

==============================  ==============  ==============
Figure                          Run 05          Run 11
==============================  ==============  ==============
Synthesized cells               113,652         114,959
Die (um)                        210.5 x 294.7   212.8 x 297.9
Global route overflow           0               0
Router DRC markers              0               0
Setup, slow corner              +5.9            +5.1
Hold, fast corner               +10.1           +8.3
SLVT share of logic cells       22.1%           23.0%
M7 share over the band          11.7%           24.8%
M6 share over the band          13.0%           22.0%
M7 share over the south row     18.4%           52.0%
IR feed points (VDD / VSS)      40 / 40         176 / 184
==============================  ==============  ==============

Placement of this run in each mode at the slow corner, as sign-off times
it: func -2.2 ps, shift +533.0 ps.

Not judged in this run: the static drop, DRC and LVS of the new grid,
which the whole sign-off run of run 12 reads.
