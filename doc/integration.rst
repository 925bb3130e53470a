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

The hand-off views are written from the ECO database by ``make views`` into
``build/talc_hpe/views/``, together with the seven-metal set-up script
``flow/stack/seven_metal.py``, which derives the M1 to M7 technology views
from the installed kit by removing layers only. The block is not signed off,
so the views describe the current layout and will be written again after
each change to it.

5.1 Views
---------

The views are listed below. Corners are SS at 0.63 V and 100 C (slow), TT
at 0.70 V and 25 C (typical) and FF at 0.77 V and 0 C (fast).

==========================  ==============================  ==================================  ==========
File                        Contents                        Made by                             Corner
==========================  ==============================  ==================================  ==========
``talc_hpe.gds``            layout, cells merged            GDS merge of the ECO stage's DEF    none
``talc_hpe.lef``            LEF abstract                    ``write_abstract_lef``              none
                                                            ``-bloat_occupied_layers``
``talc_hpe_slow.lib``       Liberty timing model            ``write_timing_model``, one         slow
                                                            session with slow libraries only
``talc_hpe_typical.lib``    Liberty timing model            as above, typical libraries only    typical
``talc_hpe_fast.lib``       Liberty timing model            as above, fast libraries only       fast
``talc_hpe.v``              netlist without fill, decap     ``write_verilog`` after the         none
                            and tap cells                   physical-only cells are removed
``talc_hpe_physical.v``     netlist with every cell and     ``write_verilog -include_pwr_gnd``  none
                            the supply connections
``talc_hpe.spef``           parasitics of every net         extraction in the ECO stage         all
``talc_hpe_func.sdc``       func mode constraints,          ``write_sdc`` after the committed   slow
                            written out                     file is read with the tree built
``talc_hpe_shift.sdc``      shift mode constraints,         as above                            slow
                            written out
``constraints/``            committed constraints of both   copy of ``constraints/``            all
                            modes, as sign-off reads them
==========================  ==============================  ==================================  ==========

The abstract has the signal pins on M4, M5 and M6 and the supply pins on M7,
as in the layout, and blocks every layer that the block uses, the threshold
implants included, over the whole outline. ``make check-abstract`` fails if
it holds a layer above M7, a pin without shapes, or lacks a port of the
netlist.

5.2 Timing Models
-----------------

Each timing model is written in a session of its own, with only that
corner's libraries loaded. With several corners in one session the fast
model would take the slow corner's clock-to-output delay, which hides hold
misses at the chip level.

The models are written from a copy of the func constraints without the
``set_driving_cell`` lines, made at build time. The model would otherwise
count the driving cell of the clock port into every arc. The chip's own
drivers at the block's pins are timed by the chip.

The models hold func mode, with ``scan_en`` at 0. Shift mode is given by
its constraints only. Exceptions between ``clk`` and ``hclk`` are left out
of the models, since they bound paths inside the block alone.

The SRAM macros have a typical view only. The same view stands in every
corner with a 10% derate, so every figure resting on SRAM timing, in the
models and in the block's own slack, is an estimate.

5.3 Parasitics and Constraints
------------------------------

The kit has one set of extraction rules, so the one SPEF stands for every
corner. Sign-off extracts its own parasitics.

Port delays in the written constraints refer to the clock pin of one
register (``-reference_pin``), chosen at the mean clock arrival of this
layout at the slow corner. A new layout gives another pin. The committed
constraints choose it again each time they are read, but they need the
sign-off helper for the mean arrival, which the written files do not.

The kit has no GDS of the SRAM macros, so ``talc_hpe.gds`` holds each macro
as its LEF view (pins and outline). The chip's GDS merge must supply the
macros' layout.
