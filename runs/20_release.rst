.. ============================================================================
.. 20_release.rst : release 1.0, whole sign-off under the release bars
.. ============================================================================

Run 20: Release 1.0
===================

Release 1.0 is commit 43f0636. That commit holds, in ``runs/signoff.csv``,
the timing figures of run 19, and otherwise the tree of commit 051c768
(the release candidate c1b96f6 with the documents of run 18).

How the run was made
--------------------

* A fresh clone of commit 051c768 was made beside the locked limits, with
  its build folder empty, and ``make gds views THREADS=8`` built every stage
  to the ECO database, the GDS and every hand-off view. The ECO stage's
  DEF is the same file as in runs 16 to 18 (MD5 3dfd7193...), so the
  layout is unchanged. The own checks were run once by hand in that build
  and all passed.
* The clone was then fast-forwarded to 43f0636, which changes only files
  under ``runs/`` and no input of any build stage, and
  ``make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=3`` was run in it. Make
  found every stage and view up to date by the content of its inputs, ran
  every own check again, and then ran
  ``signoff run signoff/talc_hpe.toml -j 3 --release``.

The release run therefore built nothing anew: its layout and views are
those built from 051c768 in the same folder, whose build inputs are those
of 43f0636.

Own checks
----------

Every own check of ``make signoff`` passed (the list of failed own checks
was empty):

.. code-block:: text

   check_floorplan: PASS
   check_route: PASS  (router DRC 0, unrouted 0, setup slow +4.2 ps, hold fast +8.2 ps)
   XRESET PASS (four-state reset check)
   check_vt_share: PASS, SLVT 23.0% of logic cells, limit 25%
   check_abstract: PASS, talc_hpe.lef against 13_eco.def, within M1 to M7
   check_models: PASS, slow model against the routed netlist, 1920 arcs within the bounds
   check_models: PASS, typical model against the routed netlist, 1920 arcs within the bounds
   check_models: PASS, fast model against the routed netlist, 1920 arcs within the bounds
   check_readback: PASS, talc_hpe_func.sdc
   check_readback: PASS, talc_hpe_shift.sdc
   check_readback: PASS, talc_hpe_handoff_func.sdc
   check_readback: PASS, talc_hpe_handoff_shift.sdc
   SCAN SHIFT PASS: 16 chains, 24828 flops, 3364 shifts
   scan_en_tree: PASS 28024 enable pins over 1849 repeaters in 18 levels, widest net 64 pins
   equivalence: 13_eco.v against the RTL, equivalent (exit 0), 2501 points compared, 0 differences

The timing model check printed, for every port group and corner, the same
worst-arc figures as run 18 (Run 18 record, section Timing models against
the routed netlist), digit for digit: 1,920 arcs a corner, within 2 ps
optimistic and 20 ps pessimistic, the largest pessimism 18.96 ps on the
``h*`` setup arcs at the slow corner.

Sign-off under the release bars
-------------------------------

``signoff run signoff/talc_hpe.toml -j 3 --release`` took 250 minutes
(05:53 to 09:58 UTC, 14,975 s to the last check) and gave SIGNOFF PASS:
29 checks passed, 5 had nothing to judge, none failed, and the record check
found all 42 figures within 2% of ``runs/signoff.csv``. Its whole output,
with every note, is below (build paths shortened).

.. code-block:: text

   signoff 1.6d: talc_hpe (block, asap7); logs in build/signoff/talc_hpe
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 110 s
   PASS  size         2 of 2 items passed, 113 s
   PASS  structure    7 of 7 items passed, 167 s
           note: unread inputs that are listed: 1
   PASS  placement    4 of 4 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 459 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    7 of 7 items passed, 752 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 904 s
   PASS  lvs          7 of 7 items passed, 1125 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed, 4860 s
           note: neither Liberty nor the SDC limits fanout
   PASS  bench        16 of 16 items passed, 4866 s
   PASS  parasitics   3 of 3 items passed, 4871 s
   PASS  slack        42 of 42 items passed, 4887 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 4890 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        4 of 4 items passed, 5359 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  coverage     3 of 3 items passed, 5504 s
           note: 12 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       11 of 11 items passed, 6792 s
   PASS  ir           2 of 2 items passed, 6797 s
           note: static, with ideal supplies: VDD at the 176 points of power.sources; VSS at the 184 points of power.sources
   PASS  rtl          7 of 7 items passed, 9187 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1254 of 78232 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_class.after_dend[15], g_lane[0].u_lane.u_class.after_dend[23], g_lane[0].u_lane.u_class.after_dend[31] and 1251 more)
   PASS  routing      6 of 6 items passed, 9552 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 12411 s
   PASS  exceptions   3 of 3 items passed, 14240 s
   PASS  clocks       16 of 16 items passed, 14243 s
   PASS  constrained  19 of 19 items passed, 14244 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  sdc          23 of 23 items passed, 14245 s
           note: the design's flow.sdc names constraints/talc_hpe_shift.sdc, which the main [[mode]] does not list
   PASS  drc          3 of 3 items passed, 14505 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 132 of the die's 660 windows; --seed draws others
           note: 211962 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 14975 s
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 24 (all): rtl/talc_lane_class.sv:386: 'alive && s1_hex[i+1]' stuck at 1, in the logic of g_lane[3].u_lane.u_class.low_value
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS talc_hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures match the record: setup slack +14.6 ps (func, slow
corner), hold slack +7.7 ps (fast corner), 111,152 timed and 372 excepted
endpoints, 97.77 mW, 115,300 synthesized cells as sign-off counts them,
the bench rates of run 17. Mutants: 29 of 30 caught over all modules
(96.7%, bar 85%) and 20 of 20 in control logic (bar 70%); mutant 8 set
aside by sign-off's rule and redrawn, mutant 24 survives. DRC: the kit's
deck on 132 of the die's 660 windows.

``make signoff RELEASE=1`` itself exited 1 after printing ``signoff: SIGNOFF
PASS talc_hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, own checks failing: none``. Its last line compared the whole
verdict line with the two words ``SIGNOFF PASS``, so it could never hold.
The comparison was corrected after the release commit, to the verdict's
first two words; the corrected test was run by hand on a PASS, a FAIL, an
OPEN and an empty verdict line and held only on the first. The fault is in
the make target's exit status alone: the verdict, the own checks and every
built file are as above.

Open items
----------

Nothing failed under the release bars. What the release leaves open is
listed in the README and the Talc-HPE Release Notes: the rate rows of
``signoff/pending`` (figures that the bench reports and that no sign-off
check failed on), mutant 24, the resets run in the four-state simulator,
the lane probe's self-test, the size against the plan's estimate, the pin
order, and the estimates that sign-off notes (macro timing and power, one
set of RC rules, sampled DRC, the RTL match partly by random cycles).

