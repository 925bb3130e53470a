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
from the installed kit by removing layers only. ``make views`` ends with
the abstract check, and ``make views-check`` runs every check of section
5.5. The views describe the current layout and are written again after
each change to it.

5.1 Views
---------

The views are listed below. Corners are SS at 0.63 V and 100 C (slow), TT
at 0.70 V and 25 C (typical) and FF at 0.77 V and 0 C (fast).

===============================  ==============================  ==================================  ==========
File                             Contents                        Made by                             Corner
===============================  ==============================  ==================================  ==========
``talc_hpe.gds``                 layout, cells merged            GDS merge of the ECO stage's DEF    none
``talc_hpe.lef``                 LEF abstract                    ``write_abstract_lef``              none
                                                                 ``-bloat_occupied_layers``, with
                                                                 implant obstructions dropped
``talc_hpe_slow.lib``            Liberty timing model            ``write_timing_model``, one         slow
                                                                 session with slow libraries only
``talc_hpe_typical.lib``         Liberty timing model            as above, typical libraries only    typical
``talc_hpe_fast.lib``            Liberty timing model            as above, fast libraries only       fast
``talc_hpe.v``                   netlist without fill, decap     ``write_verilog`` after the         none
                                 and tap cells                   physical-only cells are removed
``talc_hpe_physical.v``          netlist with every cell and     ``write_verilog -include_pwr_gnd``  none
                                 the supply connections
``talc_hpe_slow.spef``,          parasitics of every net         extraction in the ECO stage, with   each
``_typical.spef``,                                               a comment line naming the corner
``_fast.spef``
``talc_hpe_func.sdc``            func mode constraints,          ``write_sdc`` in OpenSTA after the  slow
                                 written out                     committed file is read with the
                                                                 tree built
``talc_hpe_shift.sdc``           shift mode constraints,         as above                            slow
                                 written out
``talc_hpe_handoff_func.sdc``    func mode constraints at the    ``scripts/handoff_sdc.py`` from     slow, fast
                                 block's pins, stand-alone       the written file and the mean
                                                                 clock arrivals
``talc_hpe_handoff_shift.sdc``   shift mode, as above            as above                            slow, fast
``constraints/``                 committed constraints of both   copy of ``constraints/``            all
                                 modes, as sign-off reads them
===============================  ==============================  ==================================  ==========

The abstract has the signal pins on M4, M5 and M6 and the supply pins on
M7, as in the layout. The supply pins are the full M7 straps, whose ends
lie on the north and south edges. The abstract obstructs M1 to M7 over the
whole outline and nothing else.

5.2 Timing Models
-----------------

Each timing model is written in a session of its own, with only that
corner's libraries and that corner's SPEF loaded. With several corners in
one session the fast model would take the slow corner's clock-to-output
delay, which hides hold misses at the chip level.

The models are written from a copy of the func constraints without the
``set_driving_cell`` lines, made at build time. The model would otherwise
count the driving cell of the clock port into every arc. The chip's own
drivers at the block's pins are timed by the chip.

The setup and hold arcs include the block's 5% derates and leave out clock
uncertainty. The clock-to-output arcs leave out the derates, so the chip
must apply its own ``set_timing_derate`` to them. Their load axis is the
total net capacitance, which starts at the output pin's own capacitance.

The models hold func mode, with ``scan_en`` at 0. Shift mode is given by
its constraints only. Exceptions between ``clk`` and ``hclk`` are left out
of the models, since they bound paths inside the block alone. ``htrans[0]``
reaches no register and has no arc.

The SRAM macros have a typical view only. The same view stands in every
corner with a 10% derate, so every figure resting on SRAM timing, in the
models and in the block's own slack, is an estimate.

5.3 Parasitics
--------------

The kit has one set of extraction rules, so the slow, typical and fast SPEF
files hold the same parasitics, taken from the ECO stage's extraction. They
differ only in their second line, a comment naming the corner, which
states this. The difference between the corners lies in the cell libraries
alone. Sign-off extracts its own parasitics.

5.4 Constraints
---------------

Port delays in the written mode constraints refer to the clock pin of one
register (``-reference_pin``), chosen at the mean clock arrival of this
layout. A new layout gives another pin. The committed constraints choose it
again each time they are read, but they need the sign-off helper for the
mean arrival, which the written files do not.

The hand-off constraints stand alone. They source no file, hold resolved
values only, define ``clk`` and ``hclk`` at their ports and give every port
delay from the clock's edge at the block's clock pin. The block's budgets
count from the mean clock arrival at its registers, which lies one
insertion delay after the clock pin. At the chip's pins an input budget is
therefore the block's budget plus the insertion delay, and an output budget
the block's budget less it. Setup is judged at the slow corner and hold at
the fast one, so ``-max`` delays take the slow corner's insertion delay and
``-min`` delays the fast corner's. Each file states the delays it used in
its header.

5.5 Checks
----------

``make views-check`` runs the checks below on the built views, and ``make
views-selftest`` makes faulty copies and expects each check to fail on
them. CI runs the abstract check and its self-test only, because the SDC
readback of shift mode fails (section 5.6).

=========================  ===================================================  =============================================
Target                     Checks                                               Self-test faults
=========================  ===================================================  =============================================
``check-abstract``         abstract against the ECO DEF: pin names, shapes,     a pin on M8, ``in_valid`` moved to the east
                           layers and edges by the plan, supply pins on M7      edge, a wrong height, an implant
                           reaching the north and south edges, size equal to    obstruction, a supply pin cut short of the
                           the die, obstructions on M1 to M7 only, every        south edge
                           netlist port present
``check-models``           each model's setup, hold and clock-to-output arcs    a setup arc of ``in_valid`` 20 ps short, and
                           against OpenSTA on the routed netlist with the same  the slow model judged at the fast corner
                           corner's libraries and SPEF, for ``in_*``,
                           ``out_*``, ``out_ready`` and ``h*``
``check-sdc``              each written and hand-off SDC read into a fresh      a misspelt port, and the output delays of
                           OpenSTA session of the routed netlist, with no       ``out_data`` removed
                           object unmatched, no warning, and no unconstrained
                           endpoint in ``check_setup`` or ``report_checks
                           -unconstrained``
=========================  ===================================================  =============================================

The model check reads each arc at zero input and clock slew, as the models
are written, and each clock-to-output arc at the port's load. An arc may be
at most 2 ps more optimistic than the OpenSTA session and at most 20 ps
more pessimistic. The pessimistic bound is wide because the router's timer,
which writes the models, and OpenSTA give different delays for some complex
AO and OA cells at equal slews and loads. On the hold path of ``in_valid``
at the slow corner, for example, an AO33x2 takes 65.1 ps in the router's
timer and 73.4 ps in OpenSTA. Per-port figures are written to
``build/talc_hpe/views_check/models_CORNER.rpt``.

5.6 Open Items
--------------

The readback of both shift mode files fails. On the layout of run 11,
OpenSTA finds 45,396 unconstrained endpoints with ``scan_en`` held at 1,
of which 24,071 are scan inputs (SI), 17,809 data inputs (D) and 1,718
clock gate enables, and the ``hrdata`` outputs are among the rest. The
data inputs are expected, since the scan flops check D only while
``scan_en`` is 0. The scan inputs, enables and outputs are not, and their
cause is not established. The func mode files read back clean.

The kit has no GDS of the SRAM macros, so ``talc_hpe.gds`` holds each macro
as its LEF view (pins and outline). The chip's GDS merge must supply the
macros' layout.
