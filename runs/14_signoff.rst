.. ============================================================================
.. 14_signoff.rst : whole sign-off with the timed core reset release
.. ============================================================================

Run 14: Whole Sign-off with the Timed Reset Release
===================================================

``make signoff THREADS=8 SIGNOFF_JOBS=3`` was run in a fresh clone of
commit 7237fba, beside the locked limits. That commit changes only the
bench and the Interface Specification, section 11.2, after run 13: the
bench now fails unless ``in_ready`` first rises at the 260th rising edge of
``clk`` after each release of ``rst_n``. The layout stages were rebuilt
from the clean checkout and came out unchanged, and every figure written to
``runs/signoff.csv`` equals run 13's. The verdict was SIGNOFF PASS, with no
own check failing.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2469 s
   PASS  gatesim      24 of 24 items passed, 4775 s
   PASS  drc          3 of 3 items passed, 6021 s
   PASS  mutants      2 of 2 items passed, 6646 s
           note: survivor 8 (all): rtl/talc_ahb_core.sv:208: 'state == WAIT_LOW' stuck at 1 ...
           note: survivor 24 (all): rtl/talc_lane_class.sv:386: 'alive && s1_hex[i+1]' stuck at 1 ...
           note: survivor 106 (control): rtl/talc_histogram.sv:266: u_histogram.rec_valid stuck at 1 ...
   SIGNOFF PASS talc_hpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: SIGNOFF PASS talc_hpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record, own checks failing: none

Every other check passed as in run 13. Mutant 19 (the core reset
synchroniser's first stage never reset) is now caught, so the mutants rose
from 27 to 28 of 30 and stayed at 19 of 20 in control logic.

===============================  ==============  ==============
Figure                           Run 13          Run 14
===============================  ==============  ==============
Worst setup, slow corner         +16.2 ps        +16.2 ps
Worst hold, fast corner          +7.3 ps         +7.3 ps
Mutants caught, all and control  27/30, 19/20    28/30, 19/20
Verdict                          SIGNOFF PASS    SIGNOFF PASS
===============================  ==============  ==============

The drc check of both runs sampled 132 of the die's 660 windows. Four more
draws on the same layout (``signoff run ... --only drc --seed N`` for N = 2
to 5) also passed; those runs are partial and are not recorded.
