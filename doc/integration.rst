.. ============================================================================
.. integration.rst : notes for chip integration of Talc-HPE
.. ============================================================================

==================================
Talc-HPE Integration Notes
==================================

1. Block
========

Talc-HPE is one flat hard block, ``talc_hpe``, on ASAP7 with routing and
supplies on M1 to M7 only. The probe places eight copies, one for each 200
Gb/s port pair, behind its flow classifier. Ports, formats and registers are
given in the Talc-HPE Interface Specification, and sizes, floorplan and
budgets in the Talc-HPE Implementation Plan.

2. Neighbours and Pin Sides
===========================

The pin sides follow the data flow, as listed below.

=========  ==========================  ========================================
Edge       Interface                   Neighbour
=========  ==========================  ========================================
west       ingress stream, ``clk``,    reassembly block, which abuts
           ``rst_n``
east       record stream               export block, across the die
north      AHB-Lite, ``hclk``,         fabric
           ``hresetn``
south      scan                        chip scan controller
=========  ==========================  ========================================

3. Timing at the Ports
======================

Port budgets count from the mean clock arrival at the block's own registers.
The chip must meet the budgets below at the block's pins, with the block's
clock insertion delay taken from its timing model.

==========================  ========  ====================================
Ports                       Clock     Budget outside the block
==========================  ========  ====================================
``in_*`` inputs             clk       350 ps
``in_ready``                clk       350 ps
``out_*`` outputs           clk       435 ps, 10 fF load
``out_ready``               clk       435 ps
``h*`` inputs and outputs   hclk      1.1 ns
``scan_*``                  clk/hclk  2.5 ns in shift mode
==========================  ========  ====================================

``clk`` and ``hclk`` are asynchronous, and both resets are synchronized
inside the block, so the chip needs no relation between them. In shift mode
both clocks carry the 100 MHz shift clock and ``scan_en`` is 1.

4. Power
========

The block's supply pins are the ends of its vertical M7 straps on the north
and south edges, where the chip's M7 grid meets them, since the probe has no
metal above M7. The block's static drop budget is 3% of the supply a rail,
counted from those strap ends. The chip's own drop up to the strap ends adds
to it, so the chip's budget must leave the block its 3%.

5. Hand-off Views
=================

The hand-off set is the GDS, the LEF abstract, the Liberty timing model of
each corner, the netlist, the SPEF and the SDC of each mode, and the
seven-metal set-up script ``flow/stack/seven_metal.py``, which derives the M1
to M7 technology views from the installed kit by removing layers only. The
block is not signed off, and the GDS, abstract, timing models and SPEF have
not been built yet. The set-up script and the SDC are available now.
