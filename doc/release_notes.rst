.. ============================================================================
.. release_notes.rst : Talc-HPE release notes
.. ============================================================================

==============================
Talc-HPE Release Notes
==============================

Release 1.0
===========

Release 1.0 is commit 43f0636. It is the engine of run 17, signed off
from a clean checkout of commit 9c9cc08, with the shift mode constraints
changed and the hand-off views and their checks complete; the commit adds
to the release candidate c1b96f6 only documents and the timing figures of
run 19 in ``runs/signoff.csv``. The RTL, the floorplan and the layout are
those of run 17: the ECO stage's DEF of runs 18 and 20 is the same file.

Build
-----

From a clean checkout, beside the locked limits:

* ``make signoff`` builds every stage to the GDS and the hand-off views,
  runs the project's own checks and the whole sign-off, and writes its
  figures to ``runs/signoff.csv``.
* ``make signoff RELEASE=1`` does the same with the release bars
  (``signoff run signoff/talc_hpe.toml --release``), which compare the
  figures with ``runs/signoff.csv`` and fail any open item.
* ``make views`` builds the hand-off views alone into
  ``build/talc_hpe/views/``, and ``make views-check`` checks them; the
  Talc-HPE Integration Guide, section 11, lists them.
* ``make -j2 ci`` is the test command.

Views, netlists, GDS and SPEF are built, never committed.

Sign-off
--------

Run 20, ``make signoff RELEASE=1`` in a clean checkout of 43f0636, gave
SIGNOFF PASS under the release bars (``signoff run signoff/talc_hpe.toml
--release``): 29 checks passed, 5 had nothing to judge, none failed, every
figure lay within 2% of the record, and every own check passed, the
abstract, timing model and SDC readback checks of the views among them.
The make target exited 1 all the same, because its last test compared the
whole verdict line with ``SIGNOFF PASS``; the test was corrected after the
release commit. Run 17 (commit 9c9cc08, the same layout) had also given
SIGNOFF PASS.

Changes since run 17
--------------------

* Shift mode holds the scan enable at 1 by case analysis on the scan
  flip-flops' SE pins rather than on the ``scan_en`` port, and times
  ``scan_en`` as an input at ``clk`` with a fifth of the core period. With
  the case on the port, OpenSTA passed no rising clock edge through a
  clock gate, and 45,416 endpoints were untimed in shift mode. The written
  and stand-alone shift constraints now read back with none.
* The timing model check and the SDC readback check, with their
  self-tests, run in CI and among the own checks of ``make signoff``.
* ``make signoff RELEASE=1`` applies the release bars.
* The Integration Guide gives the scan chains, clock insertion and main
  figures of this layout.
* ``runs/signoff.csv`` holds the timed and excepted endpoints of the new
  shift constraints (111,152 and 372, run 19), against which the release
  bars compare.

Open Items
----------

Each stands in ``signoff/pending`` or the README with its figure.

* Shift mode setup slack at the slow corner is +73.8 ps (run 18's
  timing-only sign-off of this layout), on ``scan_en`` into the ``hclk`` clock gates'
  test enables under the one-period crossing bound; it was +565 ps with
  the case analysis on the port.
* Rate below 32 bytes a cycle where the connection count does not divide
  evenly among the four lanes: 20.00, 24.00, 28.00 on 5, 6, 7 in turn,
  24.00, 26.67, 29.33 on 9, 10, 11, 25.60 on 16, 20.44 on a random
  interleaving of 4 to 16, 23.65 and 29.90 on six after two of eight stop
  and on the eight resumed, and 13.46 and 17.96 in two binding cases of the
  Plan Review (rows B5 and B6).
* Size: 115,318 synthesized cells, within the 120,000 that sign-off
  allows, and 130,441 placed instances without taps, against the plan's
  estimate of about 80,000.
* Mutant 24 of sign-off's draw survives (one position of an unrolled loop
  in ``talc_lane_class``); whether position (5,5) changes an output is
  open. Mutant 8 is set aside by sign-off's rule and proven equivalent from
  a reset at module scope.
* The resets run of the bench passes in sign-off's simulator and stops in
  the four-state simulator ('core reset across a read'); the cause is not
  established.
* The lane probe that holds the contexts-full sections of the onebank run
  has no committed self-test.
* Estimates: the SRAM macros have a typical timing view only (10% derate
  in every corner) and stated power, and the kit has no GDS of them, so
  the block's GDS holds each macro as its LEF view. One set of extraction
  rules serves every corner. Sign-off's DRC ran on a sample of the die's
  windows.
* Pin order along the edges is not by bus index, and the plan's pin counts
  per edge (328 west, 89 north) differ from the layout's (327, 92).
