.. ============================================================================
.. 05_first_route.rst : clock trees, routing, ECO and GDS
.. ============================================================================

Run 05: First Route
===================

The lane now writes back the connection that it keeps idle as soon as a beat
of another connection waits, and turns on the fetch's answer. The bench's
rate on eight connections went from 11.64 to 18.04 bytes a cycle, and the
other runs kept their results. The engine was synthesized to 113,652 cells
and taken from RTL to GDS on 8 threads: synthesis and placement in about 2
minutes, clock trees, global routing, detailed routing and the ECO stage in
about 3, and the GDS merge in under 1.

Placement, timed as sign-off times each mode at the slow corner, gave -24.6
ps in func mode and +510.0 ps in shift mode. Global routing first overflowed
by one track on M5 at the mouth of a flow state macro's pin channel, and
had none once M5 kept back 0.10 of its tracks. The flow's own figures after
each stage are below (ps, functional constraints, both corners loaded).

==========  ===========  ==========  ===========  ==========  =====  ========
Stage       Setup slow   Hold slow   Setup fast   Hold fast   DRC    Overflow
==========  ===========  ==========  ===========  ==========  =====  ========
cts         +11.1        +18.9       +197.7       +10.0       --     --
route       +5.9         +20.6       +199.5       +4.4        0      0
eco         +5.9         +20.6       +199.5       +10.1       0      0
==========  ===========  ==========  ===========  ==========  =====  ========

The ECO stage changed 14 cells and rerouted 28 nets. The GDS holds
1,718,607 shapes, and the layer check found none above M7. The two SRAM
macros have no GDS in the kit and keep their LEF view in it.

Not yet read: the whole sign-off run on this layout, which the sign-off
record of the README quotes.
