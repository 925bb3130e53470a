.. ============================================================================
.. 10_grid.rst : power grid for the strap-end feed
.. ============================================================================

Run 10: Power Grid for the Strap-End Feed
=========================================

The grid was rebuilt so that the band's current reaches the M7 strap ends on
the north and south edges with less drop. The new grid meets 3% in the
static analysis of the placed layout, but global routing still overflows by
2 tracks, so the layout was not routed and sign-off has not judged the new
grid. The IR rows stay open.

Cause
-----

``signoff run signoff/talc_hpe.toml --only ir --out build/ir0 -j 4`` was
run again on the layout of run 05. The check ran the power workload first
and took 18 minutes 14 seconds (1,090 s for the item):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1090 s
     fail drop/VDD: 7.257 % (at most 3), 50.8 mV at u_export.g_bank[0].u_sram.u_macro (194.012, 125.664)
     fail drop/VSS: 6.9124 % (at most 3), 48.4 mV at u_export.g_bank[0].u_sram.u_macro (194.012, 125.28)

The workload draws 101.5 mW: 23.9 mW in the band's logic, 4.6 mW in the
export macros, 41.7 mW in the south row and 31.4 mW in the north row. The
drop is not local. The band's average is 45 mV, and cells in the macro
channels 8 um from the south edge read 49.6 mV, because the added M7
straps over the rows stopped at the macros and fed nothing from the edge.

The router's own static analysis (OpenROAD's analyze_power_grid, in a
scratch session outside the project, with the workload's instance power, the
kit's sheet resistances and a feed square at each strap end) gave the same
50.8 mV. With one layer's resistance set near zero at a time, the drop was:

==========================  ===========
Layer made ideal            VDD drop
==========================  ===========
none                        50.8 mV
M7                          6.9 mV
M5                          28.7 mV
M6                          44.5 mV
V6                          46.6 mV
V2 to V5                    48.3 mV
M1, M2 and V1               51.8 mV
==========================  ===========

The vertical path is the cause: M7 at one pair in 10.8 um over the band and
the added straps cut off from the edge. The estimate by hand in the plan's
section on the power grid gives 79 mV for this grid, of which 62 mV is the
path across the macro rows.

Fix
---

================================  ======================  ======================
Item                              Run 06                  Run 10
================================  ======================  ======================
M7, die height                    0.544 um, pitch 10.8    0.544 um, pitch 4.9
M7 added over each row            one pair a pitch,       two pairs a pitch,
                                  over the macros only    die edge to band, pins
M6, band                          0.288 um, pitch 5.4     0.544 um, pitch 5.4
M6, over macros                   0.288 um, pitch 2.7     unchanged
M5, band                          0.120 um, pitch 5.4     0.312 um, pitch 5.4
M5, over macros                   0.120 um, pitch 2.16    0.792 um, pitch 2.16
V6 arrays on added straps         2 x 3 cuts              2 x 3 cuts (as pdngen)
Feed points (VDD, VSS)            40, 40                  204, 216
================================  ======================  ======================

The added straps now stand between the core straps of their own net, at a
third of the pitch, so that VDD and VSS keep even gaps. The first three
tries below counted them from the core's edge instead, which left 0.18 um
gaps and a row-edge gcell with one free M7 track. Every added strap reaches the die edge and is a pin,
so the chip's M7 meets it as it meets the core straps.

Track shares, as the power grid stage reports them:

=====  ===============  ======================
Layer  Band             Macro rows
=====  ===============  ======================
M6     13.0% to 22.5%   26.0% to 26.0%
M7     11.7% to 24.8%   18.4% to 61.3% (south)
=====  ===============  ======================

Drop before and after
---------------------

=====  ==========================  ====================================
Rail   Run 06 grid, sign-off       Run 10 grid, static analysis, placed
=====  ==========================  ====================================
VDD    7.26% (50.8 mV), build/ir0  2.88% (20.2 mV)
VSS    6.91% (48.4 mV), build/ir0  2.69% (18.8 mV)
=====  ==========================  ====================================

The run 10 figures come from the analysis above on run 05's placement with
the new grid, not from sign-off. The worst point is still the export macro
EX0 at 20.2 mV, 4 mV above the worst logic cell (16.1 mV). The analysis
draws a macro's current at one node, on its supply pin nearest its centre.

Global routing
--------------

Each grid was taken from the floorplan to global routing with
``make eco gds THREADS=4``. None passed global routing:

========================================  ========  ========  ======================================
Grid                                      Estimate  Overflow  Where
========================================  ========  ========  ======================================
macro M6 0.544, M5 0.216 and 0.6 (a)      2.77%     10        M2 and M6, strip below FS1
macro M6 0.416, M5 0.312 and 0.6 (a)      2.78%     6         same strip, three in the band, one at
                                                              a row edge
macro M6 0.288, M5 0.312 and 0.792 (a)    2.87%     1         M7, north row edge by HG2
as above, straps placed by their own net  2.88%     2         M3 and M5, mouth of HG2's pin channel
as above, band M5 0.216                   2.95%     2         M5 and M6, row edges by RQ2 and HG2
========================================  ========  ========  ======================================

(a) With the added straps counted from the core's edge, which left uneven
gaps (below). The M5 widths are those of the band and of the macros.

The committed grid is the fourth. Its overflow lies at the mouth of HG2's pin
channel, where run 05 also met M5 overflow.

Not done
--------

- Detailed routing, the ECO stage and the GDS of the new grid were not
  reached, so 13_eco.rpt, ``make check-route`` and the routing figures of
  run 05 still describe the run 06 grid.
- Sign-off ``ir`` was not run on the new grid, and nor were ``grid``,
  ``drc`` and ``lvs``. The V6 arrays that pdngen now puts on the 0.544 um M6
  straps (7 by 2 cuts at the same cut pitch) are not yet checked by the
  kit's deck.
- The M7 straps take 61.3% of the tracks along the middle of the south row.
  AHB and scan wires cross the rows there, and 257 to 310 M7 wires did so in
  run 05. Routing over the rows has not been seen with the new grid.
- The estimate leaves 0.12% of margin on VDD, and placement will move when
  the layout is rebuilt.
