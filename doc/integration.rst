.. ============================================================================
.. integration.rst : chip integration guide for Talc-HPE
.. ============================================================================

==================================
Talc-HPE Integration Guide
==================================

1. Block
========

Talc-HPE is one flat hard block, ``talc_hpe``, on ASAP7 with routing and
supplies on M1 to M7 only. The probe places eight copies, one for each 200
Gb/s port pair, behind its flow classifier. Ports, formats and registers are
given in the Talc-HPE Interface Specification, and units, floorplan and
budgets in the Talc-HPE Implementation Plan.

This guide describes release 1.0, commit 43f0636. The layout of run 16
was signed off in run 17 from a clean checkout of commit 9c9cc08, and
rebuilt byte for byte in runs 18 and 20 from clean checkouts of the
release candidate c1b96f6 and of the release, which changed the shift mode
constraints and the view checks only. Run 20 signed the release off under the release bars (SIGNOFF PASS). Figures
below name the run that gave them. The floorplan, macro rows, pins and
grid are those of run 11, which later runs kept unchanged, so figures of
those parts still name run 11. Figures read from the build's own reports
refer to the ECO stage of the run 16 layout.

The main figures are listed below.

==============================  ==================================  ======
Item                            Value                               Run
==============================  ==================================  ======
Die                             212.780 x 297.892 um                17
Height to width                 1.400                               17
Core                            210.600 x 295.650 um, 62,263.9 um2  17
Starting utilization            66.11%                              17
Synthesized cells               115,318                             17
Placed instances                143,823 (130,441 without taps)      17
SRAM macros                     18 (16 of 256x128, 2 of 256x64)     17
Metal layers                    M1 to M7                            17
Worst setup, slow corner        +14.6 ps                            17
Worst hold, fast corner         +7.7 ps                             17
==============================  ==================================  ======

2. Outline and Floorplan
========================

The die is 1.4 times as tall as it is wide. Its size was set from the
synthesized cell and macro area at 66% utilization when the RTL was frozen,
and the floorplan keeps that outline for every later netlist. Its edge lies 1.080 um
inside the die on the west and south, 1.100 um on the east and 1.162 um on
the north, from the cell rows of run 11.

Sixteen 256x128 macros stand in two rows of eight along the south and north
edges, each with a 7 um pin channel on its west side. The logic band between
the rows runs from y = 85.104 um to y = 212.448 um (run 11). The two 256x64
macros of the export FIFO stand at the east end of the band, with their pins
facing the record stream pins.

3. Pins
=======

3.1 Signal Pins
---------------

Signal pins lie on the die edge, at least two tracks apart and at least 2 um
from each corner. The placed and routed layouts of run 11 hold them at the
same positions. The pins of each edge are listed below.

=====  =========================  =====  ======  ===================
Edge   Ports                      Pins   Layers  Span along the edge
=====  =========================  =====  ======  ===================
west   ``clk``, ``rst_n``,        327    M4, M6  y = 108.780 to
       ``in_*``                                  188.748 um
east   ``out_*``                  66     M4, M6  y = 118.800 to
                                                 178.764 um
north  ``hclk``, ``hresetn``,     92     M5      x = 2.028 to
       ``h*`` AHB-Lite                           106.380 um
south  ``scan_*``                 33     M5      x = 2.028 to
                                                 210.732 um
=====  =========================  =====  ======  ===================

Pins on M4 are 0.084 x 0.024 um, pins on M5 0.024 x 0.084 um and pins on M6
0.069 x 0.032 um. The bits of a bus are not in index order along the edge,
and the exact position of every pin is given in the LEF abstract.

The groups follow one another along each edge as listed below, west and east
from south to north, north and south from west to east.

=====  ===============================================  ========================
Edge   Group (pins)                                     Span (um)
=====  ===============================================  ========================
west   ``in_time`` (42) with ``clk`` among them         108.780 to 112.332
west   ``in_ready``, ``in_valid``                       115.980 to 116.076
west   ``in_open``, ``in_fin``                          120.972 to 121.104
west   ``in_flow`` (10), ``in_dir``                     123.152 to 127.692
west   ``in_bytes`` (6)                                 150.156 to 152.592
west   ``in_time`` (6)                                  162.924 to 165.264
west   ``in_data`` (256) with ``rst_n`` at 181.392      170.256 to 188.748
east   ``out_data`` (64)                                118.800 to 160.016
east   ``out_valid``, ``out_ready``                     178.704 to 178.764
north  ``htrans[0]``                                    2.028
north  ``hwdata`` and ``hrdata`` (38)                   81.900 to 96.396
north  ``hresetn``, ``hclk``, ``hreadyout``,            97.740 to 98.508
       ``htrans[1]``, ``hready``, ``hsel``, ``hresp``
north  ``hsize``, ``haddr``, ``hwrite`` and ``hwdata``  98.892 to 106.380
       mixed (56)
south  ``scan_in[0]``                                   2.028
south  ``scan_en``                                      118.956
south  ``scan_out`` (16)                                122.412 to 131.916
south  ``scan_in[1]`` to ``scan_in[15]``                207.948 to 210.732
=====  ===============================================  ========================

Note that ``htrans[0]`` and ``scan_in[0]`` stand alone at the west end of
their edges, about 80 um and 117 um from the rest of their groups. After
release 1.0 the pins stage places every bus contiguous and in index order on
the same edges and layers (commit e48798b, run 21). That order belongs to
no release yet, and a release that takes it gives its positions here.

3.2 Supply Pins
---------------

The supply pins are the ends of the block's vertical M7 straps, 0.544 um
wide, on the north and south edges. VDD has 88 straps and VSS 92, so the
chip's grid meets the block at 176 VDD and 184 VSS strap ends. The strap
positions are those of the feed points listed in section 8.

4. Neighbours and Port Budgets
==============================

Each stream faces one neighbour, and the budgets assume that neighbour's
distance. A budget is the delay allowed outside the block, counted from the
mean clock arrival at the block's own registers. The budgets are listed
below.

==========================  =====  ==============================  =======  =======
Ports                       Clock  Neighbour                       Input    Output
==========================  =====  ==============================  =======  =======
``in_*``, ``in_ready``      clk    reassembly block, abutting on   350 ps   350 ps
                                   the west edge
``out_ready``,              clk    export block, across the die    435 ps   435 ps
``out_valid``,                     to the east
``out_data``
``h*``                      hclk   fabric, on the north edge       1.1 ns   1.1 ns
``scan_in[0]``,             hclk   chip scan controller, south     500 ps   500 ps
``scan_out[0]``
``scan_in[1..15]``,         clk    chip scan controller, south     174 ps   174 ps
``scan_out[1..15]``
==========================  =====  ==============================  =======  =======

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver. Outputs are timed
with 4 fF of load, except ``out_valid`` and ``out_data``, which carry 10 fF.
``in_ready`` and ``out_valid`` come straight from registers, and
``out_ready`` goes only to a register. The minimum delay outside the block
is taken as 0 at every port.

The scan budgets above hold in func mode. In shift mode every scan port has
2.5 ns, a quarter of the shift period. The reset ports are not timed against
a clock. A path from ``rst_n`` or ``hresetn`` is held to one core period
(869.5 ps) without clock latency, and has no hold check.

Since the reassembly block abuts, its output pins must meet the block's west
pins at the positions of the LEF abstract. The record stream crosses the die
to the export block, which its 435 ps and 10 fF cover.

5. Clocks
=========

The clocks are listed below. The scan shift clock is applied on both clock
ports in shift mode, with ``scan_en`` at 1.

=====  ======  =========  ===========  ===========  ==========
Mode   Port    Frequency  Period       Setup unc.   Hold unc.
=====  ======  =========  ===========  ===========  ==========
func   clk     1.15 GHz   869.5 ps     26 ps        8 ps
func   hclk    400 MHz    2.5 ns       75 ps        8 ps
shift  both    100 MHz    10 ns        75 ps        8 ps
=====  ======  =========  ===========  ===========  ==========

``clk`` and ``hclk`` are asynchronous, and the chip needs no phase relation
between them. ``hclk`` may be stopped while no transfer is in progress and
both resets are high (Interface Specification, section 11.1). Register
accesses cross between them by a handshake through 2-stage synchronizers.
Every crossing path is bounded by one core period inside the block, with its
hold check removed.

The insertion delay from each clock port to the block's registers is given
below, from the clock report of the run 16 layout (``make clock-report``,
run 18). Insertion is the mean of the early and late arrival at the
registers, and skew the spread of that mean.

=====  ========  =========  ==========  =========  =========
Clock  Corner    Registers  Insertion   Skew       Max slew
=====  ========  =========  ==========  =========  =========
clk    slow      24,744     307.5 ps    30.6 ps    60.5 ps
clk    typical   24,744     226.6 ps    27.9 ps    41.1 ps
clk    fast      24,744     181.7 ps    27.5 ps    31.2 ps
hclk   slow      88         126.9 ps    9.2 ps     23.2 ps
hclk   typical   88         92.9 ps     6.3 ps     16.1 ps
hclk   fast      88         74.0 ps     5.1 ps     12.8 ps
=====  ========  =========  ==========  =========  =========

The 18 SRAM macros hang on the ``clk`` tree; the farthest SRAM clock pin
lies 37.7 ps after the registers' mean arrival at the slow corner.

The chip must add the insertion delay of the matching corner to its own
clock arrival at the pin when it checks a port budget.

6. Resets
=========

Both resets are active low and are released through a 2-stage synchronizer
in their own domain, so the chip may drive them asynchronously. Their
minimum lengths are given below (Interface Specification, section 11.1).

=============  ======  ======================  ==============================
Port           Clock   Minimum low time        Logic leaves reset
=============  ======  ======================  ==============================
``rst_n``      clk     12 ``clk`` cycles       5 ``clk`` cycles after release
``hresetn``    hclk    4 ``hclk`` cycles       2 ``hclk`` cycles after release
=============  ======  ======================  ==============================

Both clocks must run while a reset is low. Each domain may be reset alone.

A core reset alone (``rst_n``) closes ``in_ready`` and ``out_valid`` at the
third rising ``clk`` edge after the fall and clears every other core
register at the fourth, so that the reassembly and export blocks never hand
a transfer to logic in reset. It loses the records and events in flight,
beats accepted at the first three edges included, and clears the flow state
and histogram memories in 256 cycles after the release. ``in_ready`` first
rises at the 263rd rising edge of ``clk`` after ``rst_n`` rises clear of such
an edge. Until the sweep ends, ``in_ready`` and ``out_valid`` are 0, STATUS
bit 0 is 0 and core-side AHB accesses complete with ERROR. The fabric side
keeps running (Interface Specification, section 11.2).

A fabric reset alone (``hresetn``) returns the AHB slave to idle, with
``hreadyout`` 1 and ``hresp`` 0 from the fall of ``hresetn``. A
core-side write in its data phase may or may not take effect. The core keeps
parsing, and the first transfer after the release is served normally
(Interface Specification, section 11.3).

7. Scan
=======

The block has 16 scan chains, stitched by placement, and ``scan_en`` selects
shift. In shift mode both clock ports carry the 100 MHz shift clock. The
chains are listed below, from the chain list of the run 17 layout (24,828
scan flip-flops in all).

=====  ==================  =====  =============================
Chain  Ports               Clock  Length (flip-flops)
=====  ==================  =====  =============================
0      ``scan_in[0]``,     hclk   86
       ``scan_out[0]``
1-15   ``scan_in[n]``,     clk    1,649 (even n) or 1,650 (odd n)
       ``scan_out[n]``
=====  ==================  =====  =============================

A full load takes 1,650 shift cycles, 16.5 us at 100 MHz. The reset
synchronizers are not in any chain. ``scan_en`` must be 0 in func mode, and
it feeds a buffer tree inside the block that reaches every scan flip-flop's
SE pin and the test enable (SE) of every clock gate.

The shift mode constraints hold SE at 1 by case analysis on the scan
flip-flops' own SE pins, not on the ``scan_en`` port, and time ``scan_en``
as an input at ``clk`` with a budget of a fifth of the core period (174 ps
from the mean clock arrival). The reason is a property of the timer: with
the test enable of a kit clock gate held at 1, OpenSTA passes no rising
clock edge through the gate, so every register behind a gate would be left
untimed (45,416 unconstrained endpoints in shift mode on the run 17 layout
with the case on the port). A chip-level shift mode should hold the block's
``scan_en`` in the same way, or time the gated registers by other means.
Shift mode passed sign-off in run 17 with the case on the port. With the
case on the SE pins, the timing sign-off of the same layout (run 19) gave
+73.8 ps of setup slack in shift mode at the slow corner,
on ``scan_en`` into the test enables of the ``hclk`` clock gates, which the
clock crossing bound of one core period limits.

8. Power
========

The block has one supply pair, VDD and VSS, at 0.70 V nominal. The chip has
no metal above M7, so its grid meets the block only at the ends of the
block's vertical M7 straps on the north and south edges (section 3.2).

The static IR check of sign-off was fed at those strap ends and nowhere
else, at the 176 VDD and 184 VSS points 0.5 um inside the die edges that
the placed layout gives. The chip's own grid must supply every strap end on
both edges, since the block's drop was measured with all of them fed.

Static drops add across a hierarchy, so the chip's drop limit is shared out
between the levels. The block's share is 3% of the supply on each rail,
counted from the strap ends, and the chip's own drop up to the strap ends
must fit into the rest of the chip's limit. The figures are listed below.

==================================  ========================  ======
Item                                Value                     Run
==================================  ========================  ======
Static drop limit, each rail        3% (21 mV)                limit
Static drop, VDD                    2.62% (18.3 mV)           17, 18
Static drop, VSS                    2.63% (18.4 mV)           17, 18
Power, sustained workload           97.77 mW                  17
Power of each 256x128 macro         3.0 mW, as stated         limit
Power of each 256x64 macro          1.8 mW, as stated         limit
==================================  ========================  ======

The grid uses M1 and M2 rails, M5 and M7 vertical straps and M6 horizontal
straps. The M7 straps are 0.544 um wide at a pitch of 4.9 um for each VDD
and VSS pair. Over the macro rows two more pairs stand in each pitch, except
over the pin channels, and they stop 3 um short of the logic band.

9. Keep-outs and Routing over the Block
=======================================

The LEF abstract blocks every layer that the block uses, M1 to M7 and the
threshold implants, over the whole outline. The chip must not route any
wire over the block, and must place no cell inside its outline.

The block uses M7 itself. Over the logic band its straps take 24.8% of the
M7 tracks, over the south macro row 52.0% (run 11), and AHB and scan wires
cross both macro rows on M5 and M7. Because the chip has no layer above M7,
chip wires must run around the block.

Inside the block, each macro has a 1 um halo without cell rows, and a soft
placement blockage covers each 7 um pin channel. These are the block's own
and need nothing from the chip. Chip cells may abut the die edge, and chip
wires near it must keep the kit's spacing to the pins and strap ends that
lie on it.

10. Estimates and Limits
========================

The figures below rest on estimates and are not measurements of the final
silicon.

* The SRAM macros have a typical timing view only. It stands in every corner
  with a 10% derate, so every slack through an SRAM, in the block and in its
  timing models, is an estimate.
* Macro power is the stated 3.0 mW for each 256x128 and 1.8 mW for each
  256x64, and the switching activity comes from a simulation without cell
  delays. The workload power and both static drops are estimates.
* One set of extraction rules serves every corner, so one SPEF stands for
  all three.
* Sign-off ran the kit's DRC deck on 132 of the die's 660 windows of 10 um
  (run 17).

11. Hand-off Views
==================

The hand-off views are written from the ECO database by ``make views`` into
``build/talc_hpe/views/``, together with the seven-metal set-up script
``flow/stack/seven_metal.py``, which derives the M1 to M7 technology views
from the installed kit by removing layers only. ``make views`` ends with
the abstract check, and ``make views-check`` runs every check of section
11.5. The views describe the current layout and are written again after
each change to it.

11.1 Views
----------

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

11.2 Timing Models
------------------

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

11.3 Parasitics
---------------

The kit has one set of extraction rules, so the slow, typical and fast SPEF
files hold the same parasitics, taken from the ECO stage's extraction. They
differ only in their second line, a comment naming the corner, which
states this. The difference between the corners lies in the cell libraries
alone. Sign-off extracts its own parasitics.

11.4 Constraints
----------------

Port delays in the written mode constraints refer to the clock pin of one
register (``-reference_pin``), chosen at the mean clock arrival of this
layout. A new layout gives another pin. The committed constraints choose it
again each time they are read, but they need the sign-off command's SDC procedures for
the mean arrival, which the written files do not.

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

The shift mode files hold SE at 1 by one ``set_case_analysis`` line for
each scan flip-flop's SE pin (24,828 in the run 17 layout), written out
from the collection of the committed constraints, and time ``scan_en`` as an
input (section 7).

11.5 Checks
-----------

``make views-check`` runs the checks below on the built views, and ``make
views-selftest`` makes faulty copies and expects each check to fail on
them. CI runs every check and its self-test, and ``make signoff`` runs the
three checks among the project's own checks.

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

11.6 Open Items
---------------

The shift mode files read back clean since the case analysis that holds
SE at 1 moved from the ``scan_en`` port to the scan flip-flops' SE pins
(section 7). With the case on the port, OpenSTA found 45,416
unconstrained endpoints on the run 17 layout, because it passes no rising
clock edge through a clock gate whose test enable is held at 1.

The kit has no GDS of the SRAM macros, so ``talc_hpe.gds`` holds each macro
as its LEF view (pins and outline). The chip's GDS merge must supply the
macros' layout.

12. Seven-Metal Set-up
======================

12.1 Use
--------

The block is built on a seven-metal variant of the installed ASAP7
platform, which ``flow/stack/seven_metal.py`` derives at build time. Another
block on the same chip can use the script alone, as below.

.. code-block:: text

   python3 flow/stack/seven_metal.py --out OUT_DIR \
       [--kit PLATFORM_DIR] [--macro NAME ...]
   python3 flow/stack/seven_metal.py --out OUT_DIR [--kit PLATFORM_DIR] --check

Its only input is the installed platform folder, by default
``$FLOW_HOME/platforms/asap7``. Each ``--macro`` names a kit macro whose
LEF and Liberty views the set-up should list (this block gives
``fakeram_256x128`` and ``fakeram_256x64``). ``make stack`` runs it for this
block into ``build/talc_hpe/stack/``.

12.2 Outputs
------------

The files written into OUT_DIR are listed below.

=====================  ======================================  =============================
File                   Contents                                Kit file it keeps lines of
=====================  ======================================  =============================
``asap7_tech_7m.lef``  technology LEF                          ``lef/asap7_tech_1x_201209.lef``
``make_tracks.tcl``    routing tracks                          ``openRoad/make_tracks.tcl``
``setRC.tcl``          layer and via RC for estimation         ``setRC.tcl``
``asap7_7m.lyt``       KLayout technology                      ``KLayout/asap7.lyt``
``asap7_7m.lyp``       KLayout layer properties                ``KLayout/asap7.lyp``
``gds_layers.txt``     GDS layers of the stack, one a line     none (from the layer
                                                               properties)
``stack.mk``           router and extraction settings, as      none
                       make variables
``stack.json``         every path above, the cell and macro    none
                       views, and the removed and kept layers
=====================  ======================================  =============================

``stack.mk`` sets the technology, RC, track and KLayout files, the routing
layers (signals M2 to M7, clocks M4 to M7, as the kit sets its lowest
layers) and the kit's extraction rules. Cell and macro views stay in the kit
and are named in place.

12.3 What Is Removed and Kept
-----------------------------

The layers above M7 are found from the kit's technology LEF, in its own
order (V7, M8, V8, M9, V9 and Pad), and their GDS numbers from the kit's
KLayout layer map (75, 80, 85, 90 and 95). The script removes the LEF layers
and every via and via rule that uses one, their RC and track lines, their
layer map entries, connections and symbols, and their layer properties.
Nothing else is changed. The KLayout technology also gets its own name,
folder, layer properties file and absolute LEF paths, since KLayout takes
relative paths from the DEF's folder.

The kit's extraction rules are used in place. They describe ten layers, and
their header counts them, so they cannot be cut by removing lines. Their
tables for layers above M7 are never used, since the block has no shape
there.

After writing, and alone with ``--check``, the script checks its outputs
against the kit. It fails when an output names a layer above M7 (a LEF
layer or reference, an RC or track line, a layer map entry, connection or
symbol, a layer property, a line of the GDS list, a routing layer in
``stack.mk`` or a kept layer in ``stack.json``). It also fails when a line
of a derived file is not a line of its kit file, in the kit's order. Only
the four KLayout set-up lines named above are exempt, and a layer map line
may lose entries only. The check does not compare those four lines with the
kit.

12.4 Self-test
--------------

``make stack-selftest`` writes the set-up, checks it, and then checks eight
faulty copies made in ``build/talc_hpe/stack_selftest/``. Seven keep one kit
line or block above M7 (the M8 layer in the LEF, the V7 RC line, the M8
track line, the M8 layer map entry, the 80/0 layer property, an 80/0 line
in the GDS list, and M8 as the top routing layer). The eighth changes one
kept LEF line (the M7 pitch). The target fails unless the written set-up
passes and each copy fails with exactly its own fault. It takes about a
second and is part of ``make ci``.

``make check-layers-selftest`` covers the layer check of the finished GDS,
which fails on any shape above M7 or on an unmapped layer.
